==========================
Quinag-PIC block interface
==========================

This document lists what is seen at the ports and registers of ``quinag_pic``. The behaviour behind them, the timing
of the slot and the reset rules are in the specification. ``USERS = 8 * LANES`` and ``USER_BITS = $clog2(USERS)``.

Ports
=====

Every functional input is captured in a flop near its pin, and every functional output is driven from a flop. All
ports except the clocks, resets and test ports are timed on ``clk`` or ``axi_clk`` as listed.

=================== ===== ============ ========= ====== ==================================================================
Port                Dir   Width        Clock     Edge   Function
=================== ===== ============ ========= ====== ==================================================================
``clk``             in    1                      south  Core clock, 90 MHz
``rst_n``           in    1            clk       south  Core reset, active low, synchronized inside
``axi_aclk``        in    1                      south  AXI clock, ``clk`` divided by two outside the block
``axi_aresetn``     in    1            axi_clk   south  AXI reset, active low, synchronized inside
``test_mode``       in    1                      south  Scan test: bypasses the reset synchronizers
``scan_en``         in    1                      south  Scan shift enable, also forces the clock gates on
``scan_in``         in    8                      south  Scan chain inputs
``scan_out``        out   8                      south  Scan chain outputs (low in the RTL, connected by scan stitching)
``rx_valid``        in    1            clk       west   An input sample is present
``rx_slot_start``   in    1            clk       west   With ``rx_valid``: first sample of a slot
``rx_frame_start``  in    1            clk       west   With ``rx_valid``: first sample of slot 0
``rx_i``            in    8            clk       west   Sample, I, two's complement
``rx_q``            in    8            clk       west   Sample, Q, two's complement
``cln_valid``       out   1            clk       east   A cleaned sample is present
``cln_slot_start``  out   1            clk       east   With ``cln_valid``: first sample of a slot
``cln_i``           out   8            clk       east   Cleaned sample, I
``cln_q``           out   8            clk       east   Cleaned sample, Q
``tap_valid``       in    1            clk       north  A tap is present
``tap_user``        in    USER_BITS    clk       north  User
``tap_finger``      in    2            clk       north  Finger
``tap_i``           in    10           clk       north  Tap, I, 1/64 sample LSB
``tap_q``           in    10           clk       north  Tap, Q, 1/64 sample LSB
``tap_delay``       in    12           clk       north  Finger delay in half-chips
``tap_commit``      in    1            clk       north  Commit the taps of the slot that ended last
``dec_valid``       in    1            clk       north  A decided field is present
``dec_user``        in    USER_BITS    clk       north  User
``dec_slot``        in    2            clk       north  User's slot number modulo 3 (0 to 2), selects the record
``dec_field``       in    3            clk       north  Field code
``dec_bits``        in    10           clk       north  Field bits, bit 0 first
``s_axi_awvalid``   in    1            axi_clk   south  AXI4-Lite write address
``s_axi_awready``   out   1            axi_clk   south
``s_axi_awaddr``    in    12           axi_clk   south
``s_axi_wvalid``    in    1            axi_clk   south  AXI4-Lite write data
``s_axi_wready``    out   1            axi_clk   south
``s_axi_wdata``     in    32           axi_clk   south
``s_axi_wstrb``     in    4            axi_clk   south
``s_axi_bvalid``    out   1            axi_clk   south  AXI4-Lite write response
``s_axi_bready``    in    1            axi_clk   south
``s_axi_bresp``     out   2            axi_clk   south
``s_axi_arvalid``   in    1            axi_clk   south  AXI4-Lite read address
``s_axi_arready``   out   1            axi_clk   south
``s_axi_araddr``    in    12           axi_clk   south
``s_axi_rvalid``    out   1            axi_clk   south  AXI4-Lite read data
``s_axi_rready``    in    1            axi_clk   south
``s_axi_rdata``     out   32           axi_clk   south
``s_axi_rresp``     out   2            axi_clk   south
``irq``             out   1            axi_clk   south  Interrupt, active high, level
=================== ===== ============ ========= ====== ==================================================================

The port list is the same in both revisions.

Sample ports
------------

A sample is accepted on every rising edge of ``clk`` at which ``rx_valid`` is high and the internal core reset is not
asserted. There is no ready, and samples may come at up to one per cycle. The flags are read only with ``rx_valid``.

The cleaned samples come out with ``cln_valid``, one for each input sample accepted once the output runs. Cleaned
sample ``n`` is on the ``cln_*`` outputs in the cycle that follows the ``OUTPUT_DELAY``-th (5th) rising edge after the
edge that accepted input sample ``n + 10,240``. ``cln_valid`` is high for that one cycle per sample, so the output has
the same spacing as the input. While ``cln_valid`` is low, ``cln_slot_start``, ``cln_i`` and ``cln_q`` are 0.

Tap port
--------

A tap is written on every edge at which ``tap_valid`` is high, into the write buffer of the tap table. A later tap for
the same user and finger before the commit replaces it. A tap in the same cycle as ``tap_commit`` belongs to the slot
being committed. ``tap_commit`` commits the slot that ended last, as the specification's slot schedule describes. A
second commit in the same slot is ignored and sets ``TIMING``. The estimator writes every finger of every enabled user
in every slot. An entry that is not written holds the taps of two slots before.

Decided-bit port
----------------

A field is written on every edge at which ``dec_valid`` is high, into the record ``dec_slot`` of user ``dec_user``. A
later write of the same field and record replaces it. The decoder may present a field at most every other cycle.

============= ========== =================== ========= =================== ==================
``dec_field`` Field      ``dec_bits`` used   Base      Final drop          Record bits
============= ========== =================== ========= =================== ==================
0             TFCI       [1:0]               written   written             [1:0]
1             FBI        [0]                 written   written             [2]
2             TPC        [1:0]               written   written             [4:3]
3             E-TFCI     [6:0]               ignored   n/a                 [11:5], reserved
3             E-DCH      [9:0]               n/a       written with        [14:5]
              decision                                 ``dec_slot = 2``
4             RSN        [1:0]               ignored   ignored             [13:12], reserved
5             Happy bit  [0]                 ignored   ignored             [14], reserved
6, 7          none                           ignored   ignored
============= ========== =================== ========= =================== ==================

``dec_slot = 3`` is ignored. The deadlines for the decided bits are in the specification.

In the final drop, code 3 carries a subframe's whole E-DPCCH decision in one field,
``dec_bits = {happy, rsn[1:0], e_tfci[6:0]}``, each field with its most significant bit highest. It is written only
with ``dec_slot = 2``, into record 2, in one write, and it sets the user's E-DCH valid flag if the user is enabled.
With ``dec_slot`` 0, 1 or 3 it writes nothing. A decision for E-TFCI 37, RSN 0 and happy bit 1 is
``dec_bits = 0x225``. When the decoder must write it, which passes use it and what clears the flag are in the
specification's section on the final drop.

AXI4-Lite
---------

The slave serves one access at a time and has no outstanding transactions. It raises ``s_axi_awready`` and
``s_axi_wready`` together, in a cycle where both valids are high and no access is in progress. It raises
``s_axi_arready`` when ``s_axi_arvalid`` is high, no access is in progress and no write is waiting. A write is waiting
when both ``s_axi_awvalid`` and ``s_axi_wvalid`` are high. A write and a read that arrive together are served write
first. Responses are OKAY (``00``) or SLVERR (``10``), with read data 0 on
SLVERR. ``s_axi_rdata`` and ``s_axi_rresp`` are 0 while ``s_axi_rvalid`` is low, and ``s_axi_bresp`` is 0 while
``s_axi_bvalid`` is low. Byte strobes are honoured in every writable register and in the user table.

An access to an AXI-domain register is answered in the cycle after it is accepted. An access to a core-domain register
or to the user table takes the core handshake, two to eight ``axi_clk`` cycles, and is answered at once with SLVERR
while the core is in reset. The first such access after an AXI reset alone may first wait for the core to finish an
access that the reset cut, which adds up to three ``axi_clk`` cycles. Writes to read-only registers are ignored and answered OKAY. Addresses that are not listed
are answered SLVERR. So is every address that is not a multiple of four, by the AXI domain in the cycle after it is
accepted, without reaching the core.

Register map
============

Addresses are byte addresses, and every register is 32 bits wide at a multiple of four.

AXI-domain registers
--------------------

These answer during a core reset.

========= ================ ====== ==============================================================================
Address   Name             Access Fields
========= ================ ====== ==============================================================================
``0x000`` ``ID``           RO     ``0x51504943``
``0x004`` ``PARAMETERS``   RO     [3:0] ``LANES``, [11:4] ``USERS``, [12] revision (0 base, 1 final drop),
                                  [15:13] metal revision (0 release 1.1, 1 metal revision 1)
``0x008`` ``STATUS``       RO     [0] ``CORE_RESET``: the core is in reset
``0x00C`` ``IRQ_STATUS``   W1C    Sticky events, bits below
``0x010`` ``IRQ_ENABLE``   RW     Enables for the ``IRQ_STATUS`` bits, reset 0
========= ================ ====== ==============================================================================

``IRQ_STATUS`` bits, each set by its event and cleared by writing 1:

==== ============== =========================================================================================
Bit  Name           Set when
==== ============== =========================================================================================
0    ``SLOT_DONE``  A slot has finished, late or not. A slot with no enabled user finishes after the window 1 wait
1    ``LATE``       A word of an enabled window was not written back before it left
2    ``ABANDONED``  A slot was abandoned
3    ``TIMING``     A sample flag disagreed with the block's counters, or a second commit came in one slot
4    ``STEP``       A user's delay step exceeded 252 chips
5    ``SPREAD``     A user's active fingers spread over more than 504 half-chips
==== ============== =========================================================================================

``irq`` is high one ``axi_clk`` cycle after any bit is set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``. An event in the
same cycle as a clearing write of its bit leaves the bit set.

Core-domain registers
---------------------

These answer SLVERR with read data 0 during a core reset, and are reset with the core.

========= ===================== ====== =========================================================================
Address   Name                  Access Fields
========= ===================== ====== =========================================================================
``0x100`` ``USER_ENABLE0``      RW     Bit ``u``: user ``u`` enabled (users 0 to 31)
``0x104`` ``USER_ENABLE1``      RW     Bit ``u``: user ``32 + u`` enabled; bits of users above ``USERS`` read 0
``0x108`` ``USER_VALID0``       RO     Bit ``u``: user ``u``'s long-code state is valid
``0x10C`` ``USER_VALID1``       RO     The same for users 32 and up
``0x110`` ``CORE_STATUS``       RO     [0] counting (a slot start was seen), [1] frame timing known,
                                       [5:2] number of the slot being received, [6] a slot is being processed,
                                       [7] ``cln_valid`` is running
``0x114`` ``LATE_COUNT``        RW     Late slots, 16 bits, stops at 65,535; any write clears it,
                                       whatever its strobes
``0x118`` ``ABANDON_COUNT``     RW     Abandoned slots, 16 bits, stops at 65,535; any write clears it,
                                       whatever its strobes
``0x11C`` ``SLOT_CYCLES``       RO     [16:0] cycles from the last finished slot's commit to its end
``0x120`` ``SLOT_CYCLES_MAX``   RW     [16:0] largest ``SLOT_CYCLES`` since reset; any write clears it,
                                       whatever its strobes
``0x124`` ``EDCH_VALID0``       RO     Final drop only. Bit ``u``: user ``u``'s E-DCH valid flag (users 0 to 31)
``0x128`` ``EDCH_VALID1``       RO     Final drop only. The same for users 32 and up
``0x12C`` ``CONTROL``           RW     Metal revision 1 only. [0] ``CANCEL_OFF``: slots committed with it set are not
                                       cleaned; bits 31 to 1 read 0
``0x200`` ``PILOT0`` to         RW     ``PILOTs`` at ``0x200 + 4 s``, slot number ``s`` from 0 to 14:
``0x238`` ``PILOT14``                  byte ``F`` holds the pilot bits of slot format ``F``, bit ``b`` for pilot
                                       symbol ``b``
``0x800`` User table            RW     ``0x800 + 32 u + 8 w + 4 h``: half ``h`` (0 for bits [31:0]) of word
to                                     ``w`` of user ``u``
``0xFFF``
========= ===================== ====== =========================================================================

A write to ``USER_ENABLE*`` takes effect at the next commit, when the sequencer samples the bits. The commit that
samples a user's enable bit as 0 clears its state-valid bit, and a disable that is undone before the next commit
changes nothing. A user enabled again is cleaned from its next frame start. In the final drop the commit that disables a user also clears its E-DCH valid flag. The base answers
``0x124`` and ``0x128`` with SLVERR, as every address that it does not list. Release 1.1's layouts answer ``0x12C``
with SLVERR too. The user table window covers all 256 words of the SRAM, users above ``USERS`` included.

Where requests meet
-------------------

* AXI, the decided-bit writer and the regenerator share the user table. In one cycle the decided-bit writer goes
  first, then the regenerator, then AXI. Where two writes change the same bits, the later one stands.
* The block reads a user's configuration, decided bits and states when each pass starts. A write that is acknowledged
  before a pass starts is seen by it; which pass first sees a write made during a slot is free.
* In the final drop, a code 3 write and the passes of its user meet on the E-DCH valid flag and record 2. A pass
  reads the flag and the record at the same instant, so it uses one whole decision or none. A write presented at
  least three cycles before a pass starts is seen by it, one presented more than 17 cycles after the pass started is
  not, and in between either outcome is allowed.
* ``CANCEL_OFF`` is sampled with the enable bits at each commit, and the committed slot keeps it to its end: neither
  window of a slot committed with it set is cleaned, but every pass runs, so states, state-valid bits, ``STEP``,
  ``SPREAD``, ``SLOT_DONE`` and ``SLOT_CYCLES`` behave as with cleaning. A commit whose ``tap_commit`` is sampled after
  a ``CONTROL`` write's ``s_axi_bvalid`` has risen sees the written value, and one sampled before the write's
  ``s_axi_awready`` rises sees the old value; in between either outcome is allowed. The same holds for writes of
  ``USER_ENABLE0`` and ``USER_ENABLE1``. An early commit, or a commit in the completing cycle, samples the bit for the
  next slot and changes nothing in the slot before it.
* Software writes a user's words 2 and 3 only while the user is disabled, and sets up a disabled user anew (words 0, 2
  and 3) only once a commit has sampled it disabled, since the passes of the slot under way still read word 0 and
  write words 2 and 3.
* The pilot table is read while chips are made. Software changes it only while no user is enabled; otherwise a pass
  under way may use the old or the new value.

User table
==========

Each user has four 64-bit words at addresses ``4 u`` to ``4 u + 3``. Reserved fields are written 0 and read as written.

Word 0, configuration:

========= ==================== =====================================================================
Bits      Field                Meaning
========= ==================== =====================================================================
[23:0]    ``code_number``      Long scrambling code number ``N``
[31:24]   ``frame_offset``     Frame offset in 256-chip units, taken modulo 150 through the mapping
[33:32]   ``slot_format``      DPCCH slot format 0 to 3
[41:34]   ``beta_c``           DPCCH gain factor, unsigned, 1/128 (128 is unity)
[63:42]   reserved             In the base, see below for the final drop
========= ==================== =====================================================================

In the final drop, bits [63:42] of word 0 are:

========= ==================== =====================================================================
Bits      Field                Meaning
========= ==================== =====================================================================
[50:42]   ``beta_ec``          E-DPCCH gain factor, unsigned, 1/128; values above 256 act as 256
[51]      ``edch_enable``      Regenerate the E-DPCCH
[63:52]   reserved
========= ==================== =====================================================================

The base reserved [49:42] for an 8-bit ``beta_ec`` and [50] for ``edch_enable``. An 8-bit field ends at 255/128,
below the E-DPCCH to DPCCH amplitude ratio of 2.0 that the standard's largest E-DPCCH gain gives, so the final drop
widens the field to nine bits and moves the enable to bit 51.

Word 1, decided bits: record ``r`` (0 to 2) at bits ``[21 r + 20 : 21 r]``, bit 63 reserved. Within a record:

========= ==================== =====================================================================
Bits      Field                Meaning
========= ==================== =====================================================================
[1:0]     ``tfci``             TFCI bits of the slot, bit 0 first
[2]       ``fbi``              FBI bit
[4:3]     ``tpc``              TPC bits, bit 3 first
[11:5]    ``e_tfci``           E-TFCI, bit 11 most significant. Final drop, record 2 only, else
                               reserved
[13:12]   ``rsn``              RSN, bit 13 most significant. As ``e_tfci``
[14]      ``happy``            Happy bit. As ``e_tfci``
[20:15]   reserved
========= ==================== =====================================================================

Word 2, mid-slot state:

========= ==================== =====================================================================
Bits      Field                Meaning
========= ==================== =====================================================================
[24:0]    ``x_state``          x generator at the first chip of the window 1 pass
[49:25]   ``y_state``          y generator at the same chip
[63:50]   reserved
========= ==================== =====================================================================

Word 3, next-slot state:

========= ==================== =====================================================================
Bits      Field                Meaning
========= ==================== =====================================================================
[24:0]    ``x_state``          x generator at the first chip of the next slot's window 0 pass
[49:25]   ``y_state``          y generator at the same chip
[61:50]   ``delay``            The largest active delay that the state assumes, in half-chips
[63:62]   reserved
========= ==================== =====================================================================

The block writes words 2 and 3. Software writes word 0 for every user, and words 1 to 3 once after power-up, because
a user with no active finger takes its delay from word 3.

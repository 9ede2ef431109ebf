==============================
Quinag-PIC block specification
==============================

Quinag-PIC removes the DPCCH of every uplink user from the samples of one receive antenna, so that the data
demodulators downstream see cleaner samples. Each slot, the block rebuilds every user's DPCCH as it arrives at the
antenna, from the user's scrambling code, the known pilot bits, the control bits that the decoder has decided and the
finger taps that the channel estimator has measured. It shapes the sum with the chip pulse and subtracts it from the
stored samples in place. The cleaned samples leave exactly two slots after they entered.

The chip carries two copies of the block, one per antenna. This document fixes the behaviour that verification
checks and the structure that the RTL follows. The ports and registers are listed in the interface document, and
the Python reference model in ``model/`` is bit-exact with every rule given here.

The size is set by the parameter ``LANES``, which the RTL accepts from 3 to 6. The block cleans ``USERS = 8 * LANES``
users and has one interference bank per lane. We build it with ``LANES = 4``. The first synthesis counted 31,022 cells
at four lanes (run r01), close to the planned 31,000, and four lanes keep the floorplan's eight SRAMs. Run r01 gives
the counts at three, five and six lanes too. Figures below are for ``LANES = 4`` unless a formula is given.

The RTL is frozen for the base revision at commit ``54ccfc4``, whose change only arms the RTL's own checks in
simulation and leaves the synthesized netlist as it was. A later change to the RTL needs a reason from a report, a
review or a failing test. Its commit names that reason, and ``doc/design_review.rst`` records it. The freeze was
reopened once, for two findings of the review of the routed base (known weaknesses 1 and 7): commit ``2b96cc7``
bounds the subtractor's word-buffer reads and commit ``0a9ab70`` launches no pass in the cycle of an abandoning
commit. The base RTL stands at ``0a9ab70``.

Timing terms
============

All core logic runs on ``clk`` at 90 MHz (11.111 ns). A chip lasts 1/3.84 MHz and a sample half a chip, so a slot of
2,560 chips is 5,120 samples and 60,000 core cycles, and a sample arrives every 11.72 cycles on average. A radio frame
is 15 slots, 38,400 chips or 76,800 samples.

A *position* is the index of an input sample. The block counts positions from the first sample that is accepted with
``rx_slot_start`` set after a core reset. That sample is position 0 and starts block slot 0. Block slot ``k`` holds
positions ``5120 k`` to ``5120 k + 5119``. The *end* of slot ``k`` is the cycle in which position ``5120 (k + 1)`` is
accepted. Samples accepted before the first slot start are dropped and never leave the block.

The *frame position* of a sample is its position within the cell's radio frame, ``q = 5120 s + (n mod 5120)``, where
``s`` is the slot number 0 to 14.

Slot and frame counting
-----------------------

The block keeps its own position counter and trusts the flags only to set it up:

* The first accepted sample with ``rx_slot_start`` after a core reset starts slot 0. If ``rx_frame_start`` is also set
  on that sample, the slot number is 0 and the frame timing is known.
* From then on a new slot starts every 5,120 accepted samples. The slot number counts 0 to 14 and wraps.
* While the frame timing is unknown, the first sample at a slot start that carries ``rx_frame_start`` sets the slot
  number to 0 and makes the frame timing known.
* Any later ``rx_slot_start`` on a sample that is not at a slot start, a missing ``rx_slot_start`` at a slot start, or
  ``rx_frame_start`` on a sample that is not at a slot start, or, once the frame timing is known, on a slot start other
  than that of slot 0 sets the sticky ``TIMING`` bit in ``IRQ_STATUS``. The flag is otherwise ignored, and the block keeps its own count.

A slot is processed only if the frame timing was known when the slot started. Until then the samples leave uncleaned.

Samples and the sample ring
===========================

A sample is 16 bits, ``{q[7:0], i[7:0]}``, two's complement. Four samples make a 64-bit ring word. Position ``n`` is
stored in ring word ``m = (n div 4) mod 4096`` at bits ``[16 (n mod 4) + 15 : 16 (n mod 4)]``. Words alternate
between the two ring SRAMs: word ``m`` lies in SRAM ``m mod 2`` at address ``(m div 2) mod 2048``. The ring holds
16,384 samples, 3.2 slots, which covers the 10,240 samples of latency plus the slot being received and the margin for the streamer.

The sample writer collects four samples and writes the whole word once, with every bit of the mask set. The ring is
also read by the output streamer and read and written by the subtractor. The arbiter gives the writer priority, then
the streamer, then the subtractor. Each SRAM serves one requester per cycle, but only one read is granted per cycle,
because the read data of both SRAMs returns on one bus. A subtractor read therefore waits for a streamer read even
when the two are for different SRAMs. The writer and the streamer each need one access per four samples and never
meet in one cycle, so both are served at once. The subtractor needs two accesses per four positions and waits at most
two cycles.

Users, chips and positions
==========================

Each user has a configuration word in the user table with its scrambling code number ``N`` (24 bits), its frame offset
``o`` in units of 256 chips, its slot format ``F`` (0 to 3) and its DPCCH gain factor ``beta_c``. Each slot the channel
estimator gives four fingers, each with a 12-bit delay ``d`` in half-chips (samples) and a complex tap.

Chip-to-position mapping
------------------------

Chip ``c`` (0 to 38,399) of a user's radio frame, as seen through a finger with delay ``d``, lands at frame position::

    q = (2 (256 o + c) + d) mod 76800

Conversely, a finger contributes to frame position ``q`` only where ``q - d`` is even, and then with chip::

    c = ((q - d) / 2 - 256 o) mod 38400

A finger contributes nothing at the other positions, so every finger places one impulse per chip, two positions apart,
and the interpolator supplies the pulse between them. The chip's user slot is ``j = c div 2560`` (0 to 14), its symbol
is ``(c mod 2560) div 256`` (0 to 9), and its decided-bit record is ``j mod 3``.

Example: a user with ``o = 9`` (its slots start 2,304 chips after the cell's) and a finger at ``d = 101``. Its chip 0
lands at frame position ``2 * 2304 + 101 = 4709``, in slot 0 of the cell frame. Its chip 2,559, the last of its slot 0,
lands at ``2 * 4863 + 101 = 9827``, position 4,707 of cell slot 1. Its chip 38,399, the last of its frame, lands at
``(2 * 40703 + 101) mod 76800 = 4707``, two positions before chip 0 of the next frame. Position 4,708 is odd relative to
this finger, so the finger adds nothing there.

For counting across frames the model and the RTL use the unwrapped chip number ``(Q - d) / 2 - 256 o``, where ``Q`` is
the frame position plus 76,800 times the block's frame count. A user frame starts wherever the unwrapped chip number is a
multiple of 38,400.

DPCCH chip value
----------------

The uplink DPCCH is sent on the Q branch with channelization code C256,0, which is all ones, and scrambled with the
complex long code of 3GPP TS 25.213, section 4.3.2.2. A DPCCH bit ``b`` is mapped to +1 for 0 and -1 for 1. With ``c1``
and ``c2`` the two real codes, the chip is::

    j b c1(c) (1 + j (-1)^c c2(2 floor(c / 2))) = b c1 (-(-1)^c c2' + j)

so both parts are +1 or -1. As sign bits (1 for -1), with ``c2'`` the value of ``c2`` at the even chip ``2 floor(c/2)``::

    chip_q_sign = b xor c1
    chip_i_sign = 1 xor b xor c1 xor (c mod 2) xor c2'

Long-code generators
--------------------

Each user has an x generator and a y generator of 25 bits, held as state words whose bit ``j`` is the sequence element
``j`` chips ahead. The state at chip ``c`` of a frame is therefore ``{x(c+24) ... x(c)}``. A step moves one chip:

* x: the new bit 24 is ``bit 0 xor bit 3``, and the word shifts right by one.
* y: the new bit 24 is ``bit 0 xor bit 1 xor bit 2 xor bit 3``, and the word shifts right by one.

At chip 0 of every user frame the generators load ``x = N | (1 << 24)`` and ``y = 0x1FFFFFF``. Then ``c1`` is
``bit 0 of (x xor y)``. The code ``c2`` is the same sequence 16,777,232 chips later, and it is computed from the current
state with fixed masks: ``c2`` at chip ``c`` is the parity of ``x & MASK_X`` xor the parity of ``y & MASK_Y``. Because
the chip needs ``c2`` at the even chip, odd chips use the masks for one chip less:

=============== ============= =============
Chip            MASK_X        MASK_Y
=============== ============= =============
even ``c``      ``0x0040090`` ``0x0020050``
odd ``c``       ``0x0020048`` ``0x0010028``
=============== ============= =============

A backward step moves one chip back: the new bit 0 of x is ``bit 24 xor bit 2`` of the old word, shifted left by one,
and for y ``bit 24 xor bit 0 xor bit 1 xor bit 2``. Stepping backward over chip 0 of a frame loads the frame-end state,
the state at chip 38,400 of the frame before, and steps back from there. Its y part is the constant ``0x166F2C7``. Its x
part is a fixed linear map of the code number, with bit ``i`` the parity of ``{1, N} & FRAME_END_X_ROW[i]``. Stepping
forward onto chip 38,400 loads the chip 0 state instead. The masks and rows are generated by ``model/`` and stand in
``rtl/quinag_pkg.sv``.

Slot formats and bits
---------------------

Each slot of a user carries ten DPCCH bits, one per 256-chip symbol, in the order pilot, TFCI, FBI, TPC. The block
supports the uplink DPCCH slot formats 0 to 3 of 3GPP TS 25.211, chosen per user:

====== ====== ===== ===== ===== ==========================
Format Pilot  TFCI  FBI   TPC   Symbols
====== ====== ===== ===== ===== ==========================
0      6      2     0     2     P0-P5, T0-T1, C0-C1
1      8      0     0     2     P0-P7, C0-C1
2      5      2     1     2     P0-P4, T0-T1, F0, C0-C1
3      7      0     1     2     P0-P6, F0, C0-C1
====== ====== ===== ===== ===== ==========================

Pilot bits come from the pilot table in the registers: one byte per slot number (0 to 14) and format, whose bit ``b``
is pilot bit ``b`` of that slot. Software loads the pattern of 3GPP TS 25.211 for the formats it uses. TFCI, FBI and
TPC bits come from the user's decided-bit record for the chip's user slot. Bit 0 of each field is its first symbol.

Taps and gain
=============

A tap is the normalized channel of one finger, 10-bit two's complement I and Q in units of 1/64 of a sample LSB. The
estimator's taps do not contain ``beta_c``. The block folds the gain in once per user and pass::

    folded = (tap * beta_c + 64) >> 7

with ``beta_c`` an 8-bit unsigned value in units of 1/128 (128 is unity) and an arithmetic shift. The folded tap has the
impulse scale, 1/64 of a sample LSB, and lies in -1,020 to 1,018 (11 bits).

A finger whose raw tap has ``I = Q = 0`` is inactive. The *spread* ``S`` is the largest minus the smallest delay of
the active fingers, in half-chips. ``S`` must not exceed 504 (252 chips), the span that one cycle's reads can reach in
the 256-chip history at six lanes. A pass whose active fingers exceed it, in either window, treats all four taps as
zero and sets the sticky ``SPREAD`` bit. It is then timed like a pass without an active finger. A user with no active
finger keeps the delay of its saved state for its timing, so its window 0 pass makes no step.

Impulses
--------

At a position, each contributing finger adds its folded tap times the chip::

    impulse_i += tap_i * chip_i - tap_q * chip_q
    impulse_q += tap_i * chip_q + tap_q * chip_i

A user's sum at one position is exact in 14 bits. The banks hold 16-bit two's complement I and Q in units of 1/64 of a
sample LSB, a range of plus or minus 512 sample LSBs. The first enabled user of a window writes its sum, and each
later user adds its sum with saturation to -32,768 and 32,767. Users are added in ascending user number, so the result
is defined even when a sum saturates. The banks never saturate while, over all users, the sum of ``|tap_i| + |tap_q|``
over the active fingers stays at or below 32,767, that is 32 users of up to 15.9 sample LSBs each.

Interpolator and subtractor
===========================

The interpolator is a fixed raised-cosine filter with roll-off 0.22 at two samples per chip and half-span ``M = 8``,
17 symmetric taps. Its coefficients are ``round(512 rc(k / 2))`` for ``k`` from -8 to 8:

======= ===== ===== ===== ===== ===== ===== ===== ===== =====
``k``   0     +-1   +-2   +-3   +-4   +-5   +-6   +-7   +-8
======= ===== ===== ===== ===== ===== ===== ===== ===== =====
``h``   512   322   0     -98   0     49    0     -25   0
======= ===== ===== ===== ===== ===== ===== ===== ===== =====

The even taps away from the centre are zero, so the filter has nine multiplies. For window position ``p`` (8 to 2,567),
with ``b`` the bank words of the window and ``sample`` the ring sample at position ``A + p``::

    y = sum over k of h[k] * b[p - k]
    estimate = (y + 2^14) >> 15
    cleaned = clamp(sample - estimate, -128, 127)

for I and Q alike, with an arithmetic shift. ``y`` needs 31 bits. The estimate may be clipped to -256 to 255 before the
subtraction, since that changes no result.

Windows and the interference banks
==================================

Slot ``k`` is cleaned in two windows of 2,560 positions. Window ``w`` (0 or 1) covers positions ``5120 k + 2560 w`` to
``5120 k + 2560 w + 2559``. To give the filter complete inputs, each window is accumulated over ``W = 2560 + 2M = 2576``
positions, from ``M`` before its first position to ``M`` after its last. Window position ``p`` (0 to 2,575) is the
accumulated position ``A + p``, where ``A = 5120 k + 2560 w - 8``.

Window position ``p`` is stored in bank ``p mod LANES`` at address ``p div LANES``. At four lanes that is 644 addresses
per bank, and 859 at three. The first enabled user of a window writes instead of adding, so the banks need no
clearing, and a window without an enabled user is not subtracted.

Every bank does one read-add-write per cycle. The read data is registered, added in the next cycle and written in the
cycle after. An address is read again only one user pass later, at least 430 cycles, so no bypass is needed.

User passes
===========

In each window, every enabled user makes one pass, in ascending user number. A pass runs the user's chips from the
first chip that the largest-delay finger places in the window to the last chip that the smallest-delay finger places
there. With ``dmax`` the largest active delay, the pass starts at the unwrapped chip::

    c_start = floor((A - dmax) / 2) - 256 o

and runs to the chip ``floor((A + W - 1 - dmin) / 2) - 256 o``, where ``dmin`` is the smallest active delay. The
regenerator first fills the 256-chip history with the spread at ``LANES`` chips per cycle, then keeps pace with the
combiner at ``LANES / 2`` chips per cycle, while the combiner covers ``LANES`` window positions per cycle. The pass
costs at most::

    ceil(S / (2 LANES)) + ceil(W / LANES) + 16 cycles

where the 16 cycles cover the table reads and setup. The RTL unit simulation measured about 13 of them per pass, and
up to 3 more when the decided-bit writer takes the user table at its full rate.

Long-code states and save points
--------------------------------

The user table keeps two generator states per user: the *mid-slot* state and the *next-slot* state with the delay
``dmax`` that it assumes. The window 1 pass starts ``1280`` chips after the window 0 pass, and the next slot's window 0
pass starts 2,560 chips after it, for the same ``dmax``. So:

* The window 0 pass passes chip ``c_start + 1280`` and saves the state there as the mid-slot state.
* The window 1 pass starts from the mid-slot state, passes chip ``c_start + 2560`` and saves the state there as the
  next-slot state, with ``dmax``.
* The next slot's window 0 pass loads the next-slot state and steps it by
  ``floor((A - dmax_new) / 2) - floor((A - dmax_saved) / 2)`` chips, forward or back, at ``LANES`` chips per cycle,
  where ``A`` is that window's first accumulated position.

Chip indices are taken modulo 38,400, and the generators reload at chip 0 of every user frame, in a pass or in a step.

The step is bounded at 252 chips, the legal spread, because a finger can appear or drop out between slots. A user
whose state is not valid makes no step and never sets ``STEP``. A step beyond 252 chips is not made. The user is then
held invalid as below, and the sticky ``STEP`` bit is set. The step costs at most ``ceil(252 / LANES)`` cycles per user and slot.

State validity
--------------

Each user has an enable bit and a state-valid bit in reset flops. A core reset, an abandoned slot, a step beyond the
bound, or a commit that samples the user's enable bit as 0 clears the state-valid bit. A disable that is undone before
the next commit changes nothing, and the slot committed before the disable keeps the user's passes in both windows. A
pass whose state is invalid runs as usual, but its chips contribute
nothing until it reaches chip 0 of a user frame. There the generators load, the chips from there on contribute and the
state is valid again, so the saves that follow are valid. A user whose pass meets no frame start adds nothing, and an
enabled user with all-zero taps still makes its passes and saves its states but adds nothing.

So a newly enabled user, a user enabled again, or every user after a reset or an abandoned slot, is cleaned from its
own next frame start.

Decided bits
============

The decoder writes decided bits through the decided-bit port, with the user, the field code, the user's slot number
modulo 3 (``dec_slot``) and the bits. Each user has three records, one per value of ``dec_slot``, so the bits of three
consecutive user slots are held. Since 15 is a multiple of three, the records follow each other across a frame
boundary.

The block reads a user's decided bits when each pass starts. Window 0 passes start at the tap commit, and window 1
passes start no earlier than 20,000 cycles after the slot end. The first window 1 pass starts at least 20,003 cycles
after the slot end, which leaves three cycles for a field presented in the last allowed cycle to reach the user table.
The decoder must therefore write:

* the bits of every symbol that ends within slot ``k`` (for every finger) before slot ``k``'s tap commit, and
* the bits of a symbol that ends after the end of slot ``k`` within 20,000 cycles after that end.

No symbol that ends after the slot end has chips in window 0, since it starts at least 4,608 positions into the slot.
A write that comes later is not seen by passes that have already started, which use the record as it stood, normally
the bits of the slot three earlier. The block does not detect a late write. Record ``j mod 3`` is free for slot
``j + 3`` once slot ``j``'s last chip has been processed, which is always before the decoder can decide slot ``j + 3``.

Slot schedule
=============

The estimator writes the taps of slot ``k`` into the write buffer of the tap table and then pulses ``tap_commit``, which
swaps the buffers. The block processes slot ``k`` as follows:

1. The first ``tap_commit`` after the end of slot ``k`` and before the end of slot ``k + 1`` commits slot ``k``. The
   enable bits are sampled, and the cycle counter for ``SLOT_CYCLES`` starts. A commit in the cycle of a slot end
   comes before that end.
2. Window 0: each enabled user makes its step and its pass.
3. The interpolator and subtractor clean window 0, one position per cycle.
4. The sequencer waits until 20,000 cycles after the end of slot ``k``, if that has not passed.
5. Window 1: each enabled user makes its pass.
6. The interpolator and subtractor clean window 1. The write-back of the last word ends the slot, the cycle count
   goes to ``SLOT_CYCLES`` and ``SLOT_DONE`` is set.

A window without an enabled user is neither accumulated nor cleaned. A slot with no enabled user therefore ends
after the wait of step 4. It still sets ``SLOT_DONE``, and its ``SLOT_CYCLES``, counted from the commit to that end,
holds no cleaning time.

A commit that comes before the first slot end after a reset is ignored. A commit for a slot that was not processed,
because the frame timing was unknown when it started, swaps the buffers and does nothing else, and such a slot is not
counted as abandoned.

The interpolator runs between and after the windows because it reads the same banks. Each cleaning costs 2,560 cycles
plus up to 120 for the filter pipeline and ring arbitration. A cleaning took 2,586 cycles, measured in the RTL unit
simulation.

Late and abandoned slots
------------------------

Cleaned sample ``n`` leaves when input sample ``n + 10,240`` is accepted, whatever the state of its window. A ring word
``m`` has *left* once input sample ``4 m + 10,232`` has been accepted, two words ahead of its first output, and the
streamer may read it from then on. The subtractor writes no word that has left. It compares a registered copy of the
input position, so it gives word ``m`` up once input sample ``4 m + 10,230`` has been accepted, two samples before the
word leaves:

* A window's cleaning starts only if its first word has not been given up. Otherwise the window is not cleaned at all.
* Once started, a cleaning skips any word that has been given up. The first write-back comes about 27 cycles after
  the cleaning starts, so a cleaning that starts less than about 30 cycles before its first word is given up loses its
  first words. Apart from that, no word is lost at the nominal sample rate, because the subtractor writes a word every
  four cycles and the streamer takes one every 47.
* A slot in which any word of an enabled window was not written back is late. The sticky ``LATE`` bit is set and
  ``LATE_COUNT`` counts it. A window that is not cleaned because its slot is abandoned does not make the slot late.

A slot is abandoned when the commit for slot ``k + 1`` comes before slot ``k`` is finished, or when no commit comes
for it before the end of slot ``k + 1``. Only a slot that started with the frame timing known is abandoned for a
missing commit. On an early commit, slot ``k`` stops at the end of the pass or cleaning under way, and slot ``k + 1``
starts. A window whose passes were not all done when the commit came is not cleaned, while a window whose passes were
all done is still cleaned before slot ``k`` stops. A commit that comes once slot ``k`` has finished, from the cycle in
which ``SLOT_DONE`` is set, does not abandon it.

An abandoned slot sets the sticky ``ABANDONED`` bit, counts in ``ABANDON_COUNT`` and clears every user's state-valid
bit, because the next-slot states of slot ``k`` were not all saved. The banks need no clearing, since the next window's
first user writes.

Cycle budget
------------

The taps of slot ``k`` arrive up to 6,000 cycles after its end, and all of slot ``k`` must be written back 60,000
cycles after its end, so every slot has 54,000 cycles. A slot costs, for ``U = 8 LANES`` users::

    U (2 (ceil(S / (2 LANES)) + ceil(W / LANES) + 16) + ceil(252 / LANES)) + 2 (2560 + 120)

in the worst case, and without the step and with ``S = 0`` when every user's fingers are close.

======= ===== ================== ===================== =====================================
LANES   Users Window, close      Slot, close           Slot, 252-chip spread and step
======= ===== ================== ===================== =====================================
3       24    875                47,360 (12.3%)        24 x 2,002 + 5,360 = 53,408 (1.1%)
4       32    660                47,600 (11.9%)        32 x 1,509 + 5,360 = 53,648 (0.7%)
5       40    532                47,920 (11.3%)        40 x 1,217 + 5,360 = 54,040 (over by 40)
6       48    446                48,176 (10.8%)        48 x 1,018 + 5,360 = 54,224 (over by 224)
======= ===== ================== ===================== =====================================

The margin is given in brackets. At five and six lanes the worst case misses the budget by less than 0.5%, because the
16 setup cycles grow with the user count. Those two values are only usable with the next user's table reads overlapped
with the current pass, which brings the constant to 8 cycles (53,400 and 53,456 cycles). At three and four lanes the
plain pipeline fits. The testbench's worst-case run checks the four-lane row.

Output streamer
===============

The streamer sends cleaned sample ``n`` with ``cln_valid`` when input sample ``n + 10,240`` is accepted, so the latency
is exactly 10,240 samples for any arrival pattern. The output registers change ``OUTPUT_DELAY = 5`` cycles after the
clock edge that captured ``rx_valid`` for that input sample, and every cleaned sample comes out in the same cycle
relation. ``cln_slot_start`` is set with every sample ``n`` that is a multiple of 5,120.

After a core reset ``cln_valid`` stays low until 10,240 samples have been accepted from the first slot start. The
first cleaned sample is position 0.

Resets
======

Each domain has its own reset pin (``rst_n`` for ``clk``, ``axi_aresetn`` for ``axi_clk``), sampled by a two-flop
synchronizer in its own domain, so the internal reset asserts and releases on that domain's clock edge two edges after
the pin. The flops take the internal reset on their asynchronous reset pin and it is timed as recovery and removal.
Both clocks must run during a reset. In test mode the synchronizer is bypassed.

Minimum lengths
---------------

``rst_n`` must be low for at least 4 rising edges of ``clk`` and ``axi_aresetn`` for at least 2 rising edges of
``axi_clk`` (44.4 ns each). Four core cycles make sure that the AXI domain, which samples the core's reset state on
every ``axi_clk`` edge, sees every core reset at least once, so that it can close a transfer that the core dropped.
Every other pipeline and handshake is cleared by one edge of its own reset, except a core access that an AXI reset
alone cuts: the core completes it, and the slave waits for it before it starts the next (Register transfers between
the domains).

Core reset alone
----------------

All core-domain flops are reset: the position and slot counters, the frame timing, the enable and state-valid bits,
the pilot table, the counters, the tap buffer select and every pipeline. The SRAMs keep their contents, and the block
treats them as stale: the state-valid bits are clear, and the first enabled user of a window writes the banks. No
sample, tap or decided bit is accepted in a cycle in which the internal core reset is asserted, and one presented in the
first cycle after it releases is accepted. ``cln_valid`` is low during the reset and until 10,240 samples have been
accepted from the first slot start after it.

During a core reset the AXI domain answers its own registers as usual and shows the reset in ``STATUS.CORE_RESET``.
An access to a core-domain register or to the user table is answered at once with SLVERR and read data 0, without
reaching the core. Both follow ``core_in_reset``, a flop that the internal core reset sets and that clears on the first
``clk`` edge after the reset releases, so the AXI domain sees the core in reset for one ``clk`` cycle longer than the
core itself is.

AXI reset alone
---------------

All AXI-domain flops are reset: the slave, ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq``. The ready outputs are low
during the reset and may rise from the first ``axi_clk`` edge after it releases. The core keeps cleaning and its
registers keep their values. Core events that occur while the AXI domain is in reset are not recorded in
``IRQ_STATUS``, while the core's counters still count them.

Register transfers between the domains
--------------------------------------

``axi_clk`` is ``clk`` divided by two outside the block, with its rising edges on every other rising edge of ``clk``,
so every transfer is a timed path of one ``clk`` period. A core-domain access is a four-phase handshake:

=========== =================================================================================================
Cycle       Action
=========== =================================================================================================
A0          The AXI slave has the address (and data) and no core reset is seen. It raises ``core_request``
            with the access in flops.
C1          On the next ``clk`` edge the core captures the access. From here the core completes it.
C1 + n      The register or user-table access is done (``n`` is 1 for a register and up to 12 for the user
            table, which serves the decided-bit writer and the regenerator first). The core raises
            ``core_acknowledge`` with read data and response.
A1          On the next ``axi_clk`` edge the slave takes the response, lowers ``core_request`` and answers the
            master.
A1 + 1 clk  The core sees the request low and lowers ``core_acknowledge``. The slave starts no new access until it
            sees the core idle: ``core_acknowledge`` low, and ``core_busy`` low, which the core holds high from C1
            until it raises ``core_acknowledge``.
=========== =================================================================================================

An AXI reset (internal, on an ``axi_clk`` edge) in each cycle:

* at or before A0: no request is raised, and the access does not happen;
* after A0, until A1: the core has captured the access at C1 and completes it, so a write takes effect in full; the
  master gets no response because it is in reset too. The slave starts the next core access only once the core has
  answered this one and lowered ``core_acknowledge``. The reset lasts at least four ``clk`` cycles and a new access
  reaches A0 at least four more after it, while the cut access is done by C1 + 12, so the first access after the
  reset waits up to three ``axi_clk`` cycles longer than usual;
* after A1: the transfer is complete.

A core reset (internal, on a ``clk`` edge) in each cycle:

* before C1: the core does not capture the access. The slave sees the core reset on its next edge and answers SLVERR
  with read data 0;
* from C1 until the access is done: a register write is lost in the reset anyway; a user-table write is either made in
  full or not at all, and no other table word changes. The slave sees the reset before the acknowledge and answers
  SLVERR;
* after the access is done but before A1: the write has taken effect. The slave answers OKAY if it sees the
  acknowledge before the reset, otherwise SLVERR;
* after A1: the transfer is complete, and the acknowledge falls with the reset.

After a core reset both sides of the handshake are idle, because the reset clears ``core_acknowledge`` and
``core_busy`` and the slave answers SLVERR. After an AXI reset alone the slave is idle, and the core either is idle or
completes the access that it captured and then follows ``core_request`` down; the slave waits for that, so the core
captures every access that the slave raises.

Core events reach the AXI domain as toggle flops that the slave compares with its own copies. While the slave sees
the core in reset it loads its copies with zero, the core's reset value, so a core reset raises no event.

Final drop: E-DPCCH
===================

The final drop (revision ``edch``) also removes each user's E-DPCCH, the control channel of the E-DCH. The E-DPCCH
of a 2 ms subframe carries ten bits (E-TFCI, RSN and the happy bit) coded over its three slots, so the decoder can
decide them only after the subframe's last slot, when its first two slots are long cleaned. The block therefore
regenerates the E-DPCCH in the third slot of each subframe only, the user slots whose record is 2 (2, 5, 8, 11 and
14), and only from a decision that the decoder has written for that subframe. Everything in the sections above holds
for the final drop unless this section says otherwise, and ``PARAMETERS`` bit 12 reads 1.

The E-DPCCH chip
----------------

The E-DPCCH is coded with the (30,10) code of 3GPP TS 25.212 (section "Coding for E-DPCCH"), ten coded bits per slot
in ascending order. It is spread with the channelization code C256,1 on the I branch, with its own gain factor, and
scrambled with the same long code as the DPCCH (3GPP TS 25.213, uplink spreading and scrambling). A coded bit maps to
+1 for 0 and -1 for 1, and C256,1 is +1 for the first 128 chips of each 256-chip symbol and -1 for the second 128.

The block forms the ten-bit word ``a = {e_tfci[6:0], rsn[1:0], happy}``, so ``a[0]`` is the happy bit, ``a[2:1]``
the RSN and ``a[9:3]`` the E-TFCI, each field with its least significant bit lowest. That is the order in which the
standard's multiplexing step feeds the coder. Coded bit ``i`` (0 to 29) is the parity of ``a & MASK_i``, where bit
``n`` of ``MASK_i`` is the basis element ``M(i, n)`` of the TFCI code's basis table (3GPP TS 25.212, section "Coding of
transport-format-combination indicator (TFCI)"), whose first 30 rows the E-DPCCH code uses. The third slot carries
coded bits 20 to 29, bit ``20 + s`` in its symbol ``s``, so the block needs these ten rows only:

======== ===== ============ ===========================
Symbol   Row   ``MASK``     Example: E-TFCI 37, RSN 0,
                            happy 1
======== ===== ============ ===========================
0        20    ``0x336``    0
1        21    ``0x3B7``    1
2        22    ``0x0B8``    0
3        23    ``0x2F9``    1
4        24    ``0x17A``    1
5        25    ``0x27B``    1
6        26    ``0x13C``    1
7        27    ``0x0FD``    1
8        28    ``0x1FE``    1
9        29    ``0x3FF``    0
======== ===== ============ ===========================

In the example the decoder writes ``dec_bits = 0x225`` (``{happy, rsn, e_tfci}``, below), the block forms
``a = 0x129``, and the whole code word ``z0`` to ``z29`` is ``0100000101 0110001100 0101111110``. Symbol 1 of the
third slot carries ``z21 = 1``, so the E-DPCCH sends -1 in its first 128 chips and +1 in its last 128.

With ``S = c1 (1 + j (-1)^c c2')`` the scrambling factor of the DPCCH chip value above, the E-DPCCH adds ``e o S`` at
chip ``c`` of symbol ``s`` of a third slot, where ``e`` is coded bit ``20 + s`` as +1 or -1 and ``o`` is the OVSF
sign. As sign bits (1 for -1), with ``h = 1`` in the second half of the symbol::

    edch_i_sign = z(20 + s) xor h xor c1
    edch_q_sign = z(20 + s) xor h xor c1 xor (c mod 2) xor c2'

Gain and impulses
-----------------

Each user has an E-DPCCH gain factor ``beta_ec``, a 9-bit unsigned value in units of 1/128 in its configuration word,
and an enable bit ``edch_enable``. The block folds the gain into a second tap per finger, once per pass::

    folded_ec = (tap * min(beta_ec, 256) + 64) >> 7

The largest amplitude ratio that the standard's quantized E-DPCCH gains give is 30/15 = 2.0, which needs 256, so the
field is one bit wider than the 8-bit ``beta_c``. Values above 256 act as 256, so ``folded_ec`` lies in -1,024 to
1,022 (11 bits). At a position, a contributing finger whose chip carries E-DPCCH adds::

    impulse_i += tap_i * chip_i - tap_q * chip_q + ec_i * edch_i - ec_q * edch_q
    impulse_q += tap_i * chip_q + tap_q * chip_i + ec_i * edch_q + ec_q * edch_i

where ``tap`` is the folded DPCCH tap, ``ec`` the folded E-DPCCH tap and ``edch`` the E-DPCCH chip as +1 or -1. Other
chips add the DPCCH terms alone, as in the base. A user's sum at one position lies in -8,192 to 8,192, because a
finger adds at most 2,048 in either part, so it needs 15 bits where the base needs 14. The banks keep the base's
format, saturation and user order. They never saturate while, over all users of a window, the sum of
``|tap_i| + |tap_q|`` over the active fingers, plus ``|ec_i| + |ec_q|`` over the active fingers of the users whose
E-DPCCH the window regenerates, stays at or below 32,767.

Decided E-DCH bits and the valid flag
-------------------------------------

The decoder writes the E-TFCI, RSN and happy bit of a subframe in one field, code 3, with ``dec_slot = 2`` and
``dec_bits = {happy, rsn[1:0], e_tfci[6:0]}``. The block stores the ten bits in record 2 of word 1 (bits [14:5] of the
record) in one masked write, so no pass can read a mix of two decisions. Code 3 with ``dec_slot`` 0, 1 or 3, and codes
4 and 5, write nothing.

Each user has an E-DCH valid flag, a flop with reset in the core domain, readable in ``EDCH_VALID0`` and
``EDCH_VALID1``. A pass uses the E-DCH bits only while the flag is set, and the flag follows these events:

================================================= ===================================================================
Event                                             Flag
================================================= ===================================================================
Code 3 write for a user whose enable bit, as      Set, in the cycle in which the field is written to the user table
sampled at the last commit, is set
Code 3 write for a disabled user                  Unchanged (clear). The bits are stored
A pass of the user whose chips include no chip    Cleared, at the instant at which the pass reads word 1
of a third slot
A pass of the user that reads ``edch_enable = 0`` Cleared, at the same instant
A commit that samples the user's enable bit as 0  Cleared, and it stays clear even if a write meets the commit
An abandoned slot                                 Every user's flag cleared, as the state-valid bits. A code 3
                                                  write that meets the abandon may leave the flag set
A core reset                                      Every user's flag cleared
================================================= ===================================================================

A pass samples the flag, and clears it where the table says so, at the instant at which it reads the user's word 1,
so the flag and the record that it uses come from the same write. The decided-bit writer wins the user table, so a
write is never in the same cycle as that read. A write presented on the port at least three cycles before a pass
starts is seen by that pass, and one presented after the pass's setup (17 cycles from its start) is not. A pass's
clear applies to the value that it sampled, so a write that comes after the sample survives it.

Which passes regenerate the E-DPCCH
-----------------------------------

A pass *covers* a third slot when any chip from its first chip ``c_start`` to its last chip is in a user slot whose
record is 2, that is a chip ``c`` with ``floor(c / 2560) mod 3 = 2``. A pass that starts with the flag set, reads
``edch_enable = 1`` and covers a third slot regenerates the E-DPCCH of every chip of that third slot that it runs,
from the record that it read, in whichever block slot and window it runs. Chips that add nothing because the state is
not yet valid add no E-DPCCH either. Every other pass regenerates none.

Consecutive passes of a user whose state is valid start 1,028 to 1,532 chips apart (1,280 chips, plus a step of at
most 252 between slots), and a pass runs at most 1,541 chips. Between the third slots of two subframes lie 5,120
chips, so at least two passes cover no third slot, and the first of them clears the flag. A pass whose state is not
valid adds chips only from a user frame start, which is in the first slot of a subframe, so it regenerates no third
slot that lies before that start. A decision is therefore used for one third slot only, and a subframe that the
decoder writes nothing for is never regenerated.

The decoder writes a subframe's decision in a window. It opens at the end of the block slot that holds the third
slot's first chip through the user's smallest-delay finger, or 30,500 cycles after that end if the chip lies in the
slot's second half, by when every pass of the windows before it has started. It closes at the end of the block slot
after the one that holds the third slot's last chip through the largest-delay finger. Within the window the flag is
seen by every later pass that covers the third slot and never by a pass that covers the next subframe's, for any
step within the bound. A write before the window can be cleared by a pass that covers no third slot before any pass
uses it, and a write after it is a decoder fault, which may regenerate the next subframe's third slot with the old
decision. The block detects neither. The figures assume the nominal sample rate.

Share of the third slot that is regenerated
-------------------------------------------

How much of a third slot is regenerated depends on where it lands and on when the decision comes. For a user with
frame offset ``o`` whose fingers all have delay ``d``, the third slot's chips land two positions apart from position
``r = (512 (o mod 10) + d) mod 5120`` of some block slot ``J``, so chip ``i`` (0 to 2,559) is at ``5120 J + r + 2 i``.
A chip counts as regenerated when the pass of the window whose cleaned positions hold it regenerates the E-DPCCH,
because the estimate of a cleaned position takes impulses from its own window only. If ``P`` is the first cleaned
position of the first window whose pass of the user starts at least three cycles after the decision is written, the
share regenerated is::

    share = min(2560, max(0, 2560 - ceil((P - 5120 J - r) / 2))) / 2560

The chips of window ``(k, w)`` are those from ``5120 k + 2560 w`` to ``5120 k + 2560 w + 2559``. The table gives the
chips per window at ``d = 100`` for frame offsets 0, 1, 5 and 9 modulo 10. For the shares it takes one enabled user,
its commit 600 cycles after each slot end, so that its window 0 pass starts at about 600 cycles and its window 1 pass
at 20,000 cycles after the slot end, and a decision written 1,000, 10,000 or 30,000 cycles after the sample that
carries the last chip (``t`` is that sample's cycle, counted from the end of slot ``J``, at the nominal rate):

============ ====== ======= ======= ========= ========= ====== ========= ========== ==========
``o mod 10`` ``r``  (J, 0)  (J, 1)  (J+1, 0)  (J+1, 1)  ``t``  1,000     10,000     30,000
============ ====== ======= ======= ========= ========= ====== ========= ========== ==========
0            100    1,230   1,280   50        0         1,148  52.0%     52.0%      2.0%
1            612    974     1,280   306       0         7,148  62.0%     62.0%      12.0%
5            2,660  0       1,230   1,280     50        31,148 52.0%     52.0%      2.0%
9            4,708  0       206     1,280     1,074     55,148 92.0%     42.0%      0.0%
============ ====== ======= ======= ========= ========= ====== ========= ========== ==========

Take frame offset 1 with every finger at 100 half-chips. The third slot lands from position 612 of block slot ``J``
to position 610 of ``J + 1``, and its last chip arrives about 7,150 cycles after the end of ``J``. The window 0 passes
of ``J`` ran at its commit, before any decision was possible. A decision written within about 12,800 cycles of that
last chip still reaches the window 1 pass of ``J`` at 20,000 cycles, and with it the window 0 pass of ``J + 1``, so
1,280 + 306 = 1,586 chips (62.0%) are regenerated. One written later reaches only the 306 chips of ``(J + 1, 0)``.
Over the subframe the share is a third of these figures, since its first two slots are never regenerated.

With a 10 ms TTI
----------------

With a 10 ms TTI the UE repeats the same 30 coded bits in all five subframes, so a decision taken after the first
subframe would be known before the first two slots of the other four. The block does not use that. It keeps no TTI
length or TTI boundary per user, a decision taken from the first subframe alone rests on a fifth of the TTI's energy,
and a wrong code word adds interference as strong as the user's DPCCH, which is the fault that the valid flag exists
to avoid. With a 10 ms TTI the decoder writes the decision for each subframe in that subframe's window, as for 2 ms,
and each third slot is regenerated on its own.

Resets and the flags
--------------------

A core reset clears every flag, so no stale record in the user table is used after it; the first pass that uses
E-DCH bits after a reset is one that follows a new code 3 write. An AXI reset alone leaves the flags and the records
as they are. ``EDCH_VALID0`` and ``EDCH_VALID1`` answer SLVERR during a core reset, as the other core-domain
registers.

Combiner chip format
--------------------

The combiner's history keeps the base's chip, the DPCCH signs ``(ci, cq)`` and the live bit, and the E-DPCCH enters
through the tap. With the DPCCH bit ``b`` and ``S = si + j sq``, the stored chip is ``ci + j cq = j b S``, so
``ci = -b sq`` and ``cq = b si``. The E-DPCCH chip is then::

    e o S = e o b (cq - j ci) = -j s (ci + j cq)    with s = e o b

so a finger weighs the stored chip by the effective tap ``t = tap + p s (ec_q - j ec_i)``, where ``p`` is 1 for a chip
whose E-DPCCH is regenerated. The per-chip path stays a sign selection, now of one of three effective taps per finger
(``tap``, ``tap + r`` and ``tap - r``, with ``r = ec_q - j ec_i``), which the combiner forms once per pass::

    impulse_i += t_i * ci - t_q * cq
    impulse_q += t_i * cq + t_q * ci

The effective taps lie in -2,044 to 2,042 (12 bits). ``p`` and ``s`` do not change within a 128-chip half-symbol, so
the regenerator hands the combiner a table of 16 two-bit entries per pass instead of a bit per history entry. Entry
``k`` describes half-symbol ``floor(c_start / 128) + k``: its presence bit is 1 where the pass regenerates the E-DPCCH
and the half-symbol lies in a third slot, and its sign bit is ``z(20 + s) xor h xor b`` (1 for -1), where ``b`` is the
DPCCH bit of that symbol as a sign bit. Pass chip ``j`` reads entry ``floor((j + (c_start mod 128)) / 128)``, which is
bits [11:8] of ``e + 2 (c_start mod 128)`` for the combiner's half-chip index ``e``. A pass runs at most 1,541 chips,
so it uses entries 0 to 13. A chip with its live bit clear adds nothing, with or without E-DPCCH.

A flag per history entry was the other way. It costs 256 entries of flops and multiplexers and 32 more wide selects
(about 48,500 um2) and would put the final drop near 56.7% in the frozen outline. The table costs 32 flops and a
16-to-1 select of two bits per finger.

Unit changes
------------

The final drop changes these unit boundaries. Signals that are not listed stay as in the base.

=========================== ============= =============== ========== =========================================================
Signal                      From          To              Width      Meaning
=========================== ============= =============== ========== =========================================================
``edch_write``              decided-bit   sequencer,      1          Pulse in the cycle in which a code 3 field with
                            writer        regenerator                ``dec_slot = 2`` is written to the user table
``edch_write_user``         decided-bit   sequencer,      USER_BITS  With ``edch_write``
                            writer        regenerator
``edch_valid``              sequencer     regenerator,    USERS      The flags, from their flops
                                          register file
``edch_clear``              regenerator   sequencer       1          Pulse: clear the flag of ``pass_user``, after the sample
                                                                     and before the next pass starts
``finger_ec_i``,            regenerator   combiner        4 x 11     Folded E-DPCCH taps, valid with ``combine_start``, zero
``finger_ec_q``                                                      where ``finger_tap_*`` are zero
``edch_table``              regenerator   combiner        16 x 2     ``{sign, present}`` per half-symbol, valid with
                                                                     ``combine_start``
``edch_phase``              regenerator   combiner        7          ``c_start mod 128``, valid with ``combine_start``
``sum_i``, ``sum_q``        combiner      accumulator     LANES x 15 Widened from 14 bits
=========================== ============= =============== ========== =========================================================

The flag flops belong to the slot sequencer with the enable and state-valid bits. ``edch_write`` sets the flag of
``edch_write_user`` when that user's enable bit is set, a commit that samples an enable bit as 0 and an abandoned slot
clear flags as they clear state-valid bits, and ``edch_clear`` clears the flag of the pass's user. When a write meets
an ``edch_clear`` in one cycle the write wins, because the pass sampled the flag before the write. The regenerator
sends its clear only after the cover test, which needs the pass's taps, so it also watches ``edch_write`` and drops
the clear when a write for the pass's user has come since the flag was sampled.

Cycle budget
------------

Folding the second tap and filling the half-symbol table add one cycle to a pass's setup, so the final drop's pass
costs ``ceil(S / (2 LANES)) + ceil(W / LANES) + 17`` cycles. The worst slot at four lanes is then
``32 (2 (63 + 644 + 17) + 63) + 5,360 = 53,712`` cycles, 0.5% under the budget of 54,000. The RTL must keep each
pass's setup within 17 cycles, and the testbench's worst-case run checks the figure with the E-DPCCH regenerated for
every user.

Area
----

The additions are mostly in the combiner: the per-pass table (32 flops), the effective taps (192 flops and 16 12-bit
adders), a three-way choice of the effective tap for every lane and finger, the table index counters and selects, the
table bits carried through the two select stages and one more bit on the adder tree. The regenerator gains the
second folded taps (88 flops, with the fold multipliers shared), the coder, the table builder and the cover test, and
the sequencer the 32 flags. The estimate is 517 flops and about 1,830 other cells, 2,350 cells in all, which the units
table adds to the base's count.

Against the base's measured figures (``runs/r10_signoff.rst``): the core is 2,608.32 x 1,304.10 um, or 3,401,510 um2,
the macros take 2,229,384 um2, and 1,172,127 um2 are left. The scan-inserted base netlist filled 49.26% of that,
577,390 um2 in 28,518 logic cells. The 517 flops add about 34,100 um2 as scan flops (66 um2 each) and the other cells
about 25,700 um2 at 14 um2 each, so the final drop's scan-inserted netlist comes to about 637,200 um2, 54.4%
utilization in the frozen outline. After buffering and the clock tree the base placed 635,615 um2 (37,462 cells); at
the same ratio the final drop places about 701,000 um2.

About 42,000 um2 of the growth is the combiner's, which r08 put at 0.163 mm2 in the north centre channel between ring
SRAM 1 and bank 1 (313.9 um wide, about 0.197 mm2). At 0.205 mm2 the combiner no longer fits that channel at the
placer's uniform density, which rises from 0.64 to about 0.71 with the 10% more cell area, so it spreads into the
south tier of the centre channel. The first global placement of the final drop judges this with the density map.

Metal revision 1: cancellation off
==================================

Link-level tests compare the receiver with and without interference cancellation on the same traffic, slot by slot.
Disabling every user stops the cleaning, but it also clears every state-valid bit, so cleaning comes back only at each
user's next frame start, up to 15 slots later. Metal revision 1 therefore adds a core-domain register ``CONTROL`` at
``0x12C`` whose bit 0, ``CANCEL_OFF``, turns the cleaning of whole slots off while everything else runs on. Both
revisions take the change, in the metal layers alone (section "Metal revision 1 layout change"), and ``PARAMETERS``
bits 15 to 13, the metal revision, read 1 on the changed layouts and 0 on release 1.1's. Everything in the sections
above holds unless this section says otherwise.

A cancelled slot
----------------

``CANCEL_OFF`` is sampled together with the enable bits when a slot is committed, and the slot keeps that sampled bit
to its end. A slot committed with the bit set runs exactly as a slot with the same users enabled, step for step and
pass for pass, so every user's long-code states, saved states and state-valid bits advance as in a cleaned slot, and
``STEP`` and ``SPREAD`` are raised as usual. Neither of its windows is cleaned, so every sample of the slot leaves the
block as it was received. In the sequencer each window decides when it starts, where it loads its has-user flag: the
flag is the OR of the sampled enable bits with the sampled ``CANCEL_OFF`` clear. A cancelled window therefore takes
the existing path of a window without an enabled user after its passes:

1. The commit samples the enable bits and ``CANCEL_OFF``, and the cycle counter starts.
2. Window 0: each enabled user makes its step and its pass. No cleaning follows.
3. The sequencer waits until 20,000 cycles after the end of the slot, if that has not passed.
4. Window 1: each enabled user makes its pass. The slot ends when the accumulator has taken the last pass: the count
   goes to ``SLOT_CYCLES`` and ``SLOT_DONE`` is set.

A cancelled slot is never late, since nothing is written back. A slot committed with the bit clear is cleaned as
before, so cleaning comes back in the very next slot with no wait for frame starts. In the final drop the E-DCH valid
flags and records behave in a cancelled slot exactly as in a cleaned one, because they follow the passes and the
commits, not the cleaning. With no user enabled the bit changes nothing.

Commits, abandons and resets
----------------------------

The bit belongs to the commit that sampled it, so a later commit never changes the windows of an earlier slot:

* An early commit for slot ``k + 1`` samples the bit for slot ``k + 1``. Slot ``k`` stops as described in "Late and
  abandoned slots", and a window of slot ``k`` that has finished its passes is cleaned or not by the bit that slot
  ``k`` sampled. That holds for a commit in any cycle of the window's drain, with the bit changed between the two
  commits, because the window loaded its has-user flag when it started.
* A commit in the completing cycle of slot ``k`` samples the bit for slot ``k + 1``, which starts from
  ``SLOT_FINISH``. Slot ``k`` is complete and unaffected.
* An abandoned slot is abandoned as before whatever its bit: it sets ``ABANDONED``, counts in ``ABANDON_COUNT`` and
  clears every state-valid bit.
* A commit that is ignored (before the first slot end after a reset, or a second commit in one slot) samples nothing.
  A commit for a slot that was not processed samples the bit like the enables, and nothing runs.
* A core reset clears ``CONTROL`` and the sampled bit. An AXI reset leaves both as they are, and a ``CONTROL`` write
  whose core capture came before the AXI reset takes effect in full ("Register transfers between the domains").

A write and a commit
--------------------

A ``CONTROL`` write takes effect on the ``clk`` edge on which the core raises ``core_acknowledge`` (C1 + 1). The tap
writer registers ``tap_commit`` on the edge that samples the pin high, and the sequencer samples ``CANCEL_OFF`` on the
next edge. A commit whose pulse is sampled on the write's acknowledge edge or later therefore sees the new value, and
one sampled before it sees the old value. At the ports, a commit whose ``tap_commit`` is sampled after the write's
``s_axi_bvalid`` has risen sees the new value, and one sampled before the write's ``s_axi_awready`` rises sees the old
value. In between, the outcome depends on the core handshake, and either is allowed.

Registers
---------

``CONTROL`` (``0x12C``) is read-write and reset to 0 with the core. Bit 0 is ``CANCEL_OFF``, written when byte strobe
0 is set. Bits 31 to 1 read 0 and ignore writes. Like every core-domain register it answers SLVERR with read data 0
while the core is in reset. ``PARAMETERS`` [15:13] is the metal revision, a constant of the layout.

The change
----------

========================= ===================================================================================
Unit                      Change
========================= ===================================================================================
Register file             ``CONTROL`` flop with its write enable, decode of ``0x12C`` (known address, read data
                          bit 0), output ``cancel_off``
Slot sequencer            ``cancel_snapshot`` flop loaded with the enable snapshot, and the has-user flag of each
                          window cleared when it is set
AXI slave                 ``PARAMETERS`` [15:13] = 1
========================= ===================================================================================

The change costs two flops and a few tens of two-input gates, all taken from the spare cells of release 1.1. The RTL
change is ``eco/mr1/rtl.patch``, applied after the final drop's own patch for that revision.

Microarchitecture
=================

The block is flat, with one module per unit or memory wrapper. Every functional port goes straight into a flop placed
near its pin (the bus inputs through the slave's capture and handshake gates), and every output comes straight from
one. The clock period is 11.111 ns at the slow corner, and SRAM
reads take 5.2 to 9.0 ns there, so the address, data and enables of every SRAM come from flops, and every read data
bus goes straight into a register at the macro's pins. The SRAM clocks run about 1 ns ahead of the registers around
them.

SRAM access timing
------------------

All SRAM users follow the same pipeline. In the cycle ``t`` in which a request is granted, the requester's flops
drive the macro's address, data and enables through one multiplexer level, and the macro reads or writes at its clock
edge at the end of ``t``, which comes about 1 ns early. The read data is in the pin register at the end of ``t + 1``,
so it can be used in cycle ``t + 2``. Each requester gets its own read-valid pulse in cycle ``t + 2``.

Units
-----

=================================== ===================================================== ======= ========= ========= =========
Unit                                Modules                                               Planned Counted   Final     Counted
                                                                                          (base)  (base,    drop,     (final
                                                                                                  r01)      planned   drop,
                                                                                                                      r14)
=================================== ===================================================== ======= ========= ========= =========
Finger combiner                     ``finger_combiner``                                   11,500  12,004    13,734    15,135
Chip regenerator                    ``chip_regenerator``                                  4,000   6,029     6,479     6,662
Accumulator                         ``accumulator``, ``bank_sram``                        3,000   1,697     1,707     1,744
Interpolator and subtractor         ``interpolator_subtractor``                           4,500   4,802     4,802     4,848
Output streamer                     ``output_streamer``                                   1,000   711       711       701
Sample writer and ring arbiter      ``sample_writer``, ``ring_arbiter``, ``ring_sram``    1,500   1,220     1,220     1,221
Slot sequencer, tap and decided-bit ``slot_sequencer``, ``tap_writer``,                   2,000   1,814     1,974     2,117
writers                             ``decided_writer``, ``user_table_arbiter``,
                                    ``tap_sram``, ``user_sram``
Register file and AXI4-Lite slave   ``register_file``, ``axi_slave``                      3,000   2,521     2,521     2,540
Clocks, resets, test                ``reset_sync``, ``clock_gate``, in ``quinag_pic``     500     224       224       312
**Total**                                                                                 31,000  31,022    33,372    35,280
=================================== ===================================================== ======= ========= ========= =========

The base's counted column is the first synthesis of ``runs/r01_cell_counts.rst`` at four lanes, SRAM macros included.
The final drop's planned column adds the estimate of the section "Final drop: E-DPCCH" (2,350 cells, about 54.4%
utilization in the frozen outline) to it. The last column is the first synthesis of the final drop
(``runs/r14_edch_layout.rst``), without the SRAM macros. It is 1,900 cells (5.7%) over the plan, almost all in the
combiner: a sign choice for each effective tap needs that tap's own sums and differences, so each pass starts with
208 value flops and 24 13-bit adders, and every finger read carries eight 26-bit three-way selects. These are small
cells, so the area grew by 55,200 um2 against the 59,800 um2 planned, and the scan-inserted netlist fills 54.5% of the
frozen outline, near the planned 54.4%. The planned figure of the final drop is therefore about 35,300 cells.

Each SRAM wrapper is instantiated inside the unit that drives its ports. The ring SRAMs sit in ``ring_arbiter``, the
``LANES`` banks in ``accumulator``, the tap table in ``tap_writer`` and the user table in ``user_table_arbiter``.

The unit boundaries below give every signal between units. Widths use ``LANES``, ``USER_BITS = $clog2(8 LANES)`` and
``TAP_ADDRESS_BITS`` (8, or 9 above four lanes) from ``quinag_pkg``. A pulse lasts one cycle. Unless stated otherwise
a signal is driven from a flop.

Sample writer
-------------

The sample writer holds the ``rx_*`` input flops, the position and slot counters and the packing register. It writes
the ring through the arbiter and tells the other units where the input stands.

======================== ====== ===== =======================================================================
Signal                   Dir    Width Meaning
======================== ====== ===== =======================================================================
``sample_accept``        out    1     Pulse: a sample was counted, one cycle after it was on the ``rx`` pins
``rx_position``          out    16    Position of the next sample to be counted, modulo 65,536
``slot_end``             out    1     Pulse with ``sample_accept`` of the first sample of a new slot
``slot_number``          out    4     Number of the slot being received, still the ended one with ``slot_end``
``slot_timed``           out    1     With ``slot_end``: the frame timing was known when that slot started
``event_timing``         out    1     Pulse: a flag disagreed with the counters
======================== ====== ===== =======================================================================

``sample_accept`` and ``slot_end`` are gates on the port flops, not flops, so that the other units see a sample in the
cycle after it was on the pins.

Ring arbiter
------------

The arbiter serves three requesters, in this order of priority: the writer (``write_ring_*``), the streamer
(``stream_ring_*``) and the subtractor (``subtract_ring_*``). The writer only writes, so it has no ``write_ring_write``
or ``write_ring_read_valid``, and the streamer only reads, so it has no ``stream_ring_write`` or
``stream_ring_write_data``. Word ``m`` goes to SRAM ``m mod 2``. Both SRAMs can serve different requesters in the same
cycle, but at most one of them reads, since the read data comes back on the one ``ring_read_data`` bus.

=========================== ====== ===== ===================================================================
Signal                      Dir    Width Meaning
=========================== ====== ===== ===================================================================
``*_ring_request``          in     1     Level, held until granted
``*_ring_write``            in     1     Write the whole word
``*_ring_word``             in     12    Ring word ``m``
``*_ring_write_data``       in     64    Word to write
``*_ring_grant``            out    1     Pulse, combinational from the request flops (cycle ``t``)
``*_ring_read_valid``       out    1     Pulse in cycle ``t + 2``
``ring_read_data``          out    64    Read data for all requesters, valid with the read-valid
=========================== ====== ===== ===================================================================

Output streamer
---------------

The streamer counts accepted samples from ``sample_accept`` and fetches ring word ``m`` when input sample
``4 m + 10,236`` is counted, after the word has left and after the last sample of word ``m - 2`` has gone out. It keeps
two word buffers, and it drives the ``cln_*`` outputs through a pipeline of ``OUTPUT_DELAY`` stages in all,
counted from the ``rx`` input flop, so that the output stages can be spread toward the east edge.

Slot sequencer
--------------

The sequencer runs the slot schedule and owns the enable sampling and the state-valid flops. It drives the tap
buffer select, the user and window loops and the interpolator, and it measures ``SLOT_CYCLES``.

============================ ====== ============== ================================================================
Signal                       Dir    Width          Meaning
============================ ====== ============== ================================================================
``tap_commit_seen``          in     1              Pulse from the tap writer
``tap_write_buffer``         out    1              Buffer that the tap writer fills (the other one is read)
``pass_start``               out    1              Pulse: start a pass with the values below
``pass_user``                out    USER_BITS      User number
``pass_window``              out    1              Window 0 or 1
``pass_write``               out    1              First enabled user of the window: write the banks
``pass_step``                out    1              Make the delay step (window 0)
``pass_window_position``     out    17             Frame position ``A mod 76,800`` of window position 0
``pass_state_valid``         out    1              The user's state-valid bit
``pass_done``                in     1              Pulse from the regenerator
``pass_state_valid_next``    in     1              With ``pass_done``: new state-valid bit
``pass_step_over``           in     1              With ``pass_done``: the step exceeded 252 chips
``pass_spread_over``         in     1              With ``pass_done``: the spread exceeded 504 half-chips (either
                                                    window)
``accumulate_busy``          in     1              The accumulator still has sums in flight
``clean_start``              out    1              Pulse: clean the window below
``clean_position``           out    16             Position of the window's first cleaned sample, modulo 65,536
``clean_done``               in     1              Pulse from the subtractor
``clean_late``               in     1              With ``clean_done``: a word was not written back
``bank_owner``               out    1              0: the accumulator uses port A of the banks, 1: the interpolator
``datapath_enable``          out    1              Clock-gate enable for combiner, accumulator, regenerator
``clean_enable``             out    1              Clock-gate enable for the interpolator and subtractor, high
                                                    from the ``clean_start`` cycle through the ``clean_done`` cycle
============================ ====== ============== ================================================================

The sequencer starts the next pass one cycle after ``pass_done``, and a cleaning once ``pass_done`` of the window's
last pass has come and ``accumulate_busy`` is low. ``pass_done`` comes in the cycle of the pass's last chips. The
combiner reads the last row in the next cycle, and the accumulator writes it about 8 cycles after ``pass_done``. Rows
follow each other without a gap, so ``accumulate_busy`` stays high until that write. Its events to the register file are listed there.

Chip regenerator
----------------

On ``pass_start`` the regenerator reads the four taps of the user from the tap table (port B, read buffer), and the
configuration, decided-bit and state words from the user table, folds ``beta_c`` into the taps, finds ``dmax``,
``dmin`` and the spread, makes the step, and then streams the pass's chips into the combiner's history. It writes the
mid-slot or next-slot state back through a holding register of its own, since the user-table arbiter has none.

============================ ====== ======================= =======================================================
Signal                       Dir    Width                   Meaning
============================ ====== ======================= =======================================================
``tap_write_buffer``         in     1                       From the sequencer, taken at ``pass_start``
``tap_read_enable``          out    1                       Tap table port B
``tap_read_address``         out    TAP_ADDRESS_BITS        ``{read buffer, user, finger}``, the read buffer being
                                                            the one that ``tap_write_buffer`` does not name
``tap_read_data``            in     32                      From the pin register
``regen_table_*``            both                           User-table requester, see below
``pilot_slot``               out    4                       Slot number for the pilot lookup
``pilot_format``             out    2                       Slot format for the pilot lookup
``pilot_byte``               in     8                       Combinational from the register file's flops
``combine_start``            out    1                       Pulse: the history holds every chip of row 0
``combine_write``            out    1                       With ``combine_start``: write instead of add
``finger_offset``            out    4 x 10                  ``dmax - d + ((A - dmax) mod 2)``, in half-chips
``finger_tap_i``             out    4 x 11                  Folded tap, zero for an inactive finger and for every
                                                            finger of a pass beyond the spread bound
``finger_tap_q``             out    4 x 11                  Folded tap, zero likewise
``chip_valid``               out    LANES                   Chips present this cycle, contiguous from bit 0
``chip_base``                out    8                       History entry of chip 0, its pass chip index mod 256
``chip_i_sign``              out    LANES                   I sign of each chip (1 for -1)
``chip_q_sign``              out    LANES                   Q sign of each chip
``chip_live``                out    LANES                   0: the chip adds nothing (state not yet valid)
============================ ====== ======================= =======================================================

Pass chip ``j`` is the user's chip ``c_start + j``. The combiner takes the finger offsets and taps in the
``combine_start`` cycle, so they need to be valid only then. Chips are written into the history at the end of the cycle in which they are presented.

The regenerator paces the chips without a handshake. Before ``combine_start`` it writes every chip that row 0
needs, at up to ``LANES`` chips per cycle. Row ``r`` of the pass covers window positions ``r LANES`` to
``r LANES + LANES - 1``, and needs the chips up to ``floor((r LANES + LANES - 1 + max offset) / 2)``. In the cycle in
which the combiner reads row ``r``, the regenerator presents exactly the chips that row ``r + 1`` needs beyond row ``r``.
An entry is overwritten only when the chip 256 later is written, and by then every row that reads it has been read,
which holds while the spread is at most 504 half-chips.

Finger combiner
---------------

From ``combine_start`` the combiner reads one row per cycle, ``ceil(W / LANES)`` rows in all. For lane ``l`` of row
``r`` and finger ``f`` it forms ``e = r LANES + l + finger_offset[f]``, skips the finger where ``e`` is odd, and
otherwise reads history entry ``(e / 2) mod 256``, which holds pass chip ``e / 2``. It selects over two register
stages, applies the chip signs to the folded taps, sums the four fingers and hands the row to the accumulator after a
fixed pipeline delay.

========================= ====== ================== ======================================================
Signal                    Dir    Width              Meaning
========================= ====== ================== ======================================================
``sum_valid``             out    1                  A row of sums
``sum_write``             out    1                  Write instead of add (first enabled user)
``sum_address``           out    10                 Bank address, the row number ``r``
``sum_lanes``             out    LANES              Lanes inside the window (all lanes but in the last row)
``sum_i``                 out    LANES x 14         Sum of the four fingers, I
``sum_q``                 out    LANES x 14         Sum of the four fingers, Q
========================= ====== ================== ======================================================

Accumulator
-----------

A row that comes with ``sum_valid`` in cycle ``t`` is read from the banks at ``sum_address`` on port A in cycle
``t + 1``. Its read data is in the pin registers at the end of ``t + 2``, the saturating add is made in ``t + 3``, and
port B writes the result in ``t + 4``. With ``sum_write`` the accumulator skips the read and writes the sum.
``accumulate_busy`` is high while a row is in these stages. Only the last row can reach past the window, so the
accumulator takes the lanes to write from ``sum_address`` and checks with an assertion that ``sum_lanes`` agrees,
which makes ``sum_lanes`` redundant. The banks' port A is also used by the interpolator, as ``bank_owner`` selects.

Interpolator and subtractor
---------------------------

On ``clean_start`` the interpolator reads window positions 0 to 2,575 in order, one per cycle, from bank ``p mod
LANES`` at address ``p div LANES`` on port A. A 17-tap filter forms the estimate for positions 8 to 2,567, which are
the window's 2,560 cleaned positions. The subtractor reads each ring word, subtracts its four estimates with
saturation and writes it back, unless it has given the word up under the rule for late slots. It raises
``clean_done`` after the last write is granted.

========================= ====== ================== ======================================================
Signal                    Dir    Width              Meaning
========================= ====== ================== ======================================================
``clean_bank_read``       out    LANES              Port A read enable per bank
``clean_bank_address``    out    10                 Port A address
``bank_read_data``        in     LANES x 32         From the banks' pin registers, ``{q, i}``
``rx_position``           in     16                 From the sample writer, for the rule on words that left
``subtract_ring_*``       both                      Ring requester
========================= ====== ================== ======================================================

Tap and decided-bit writers
---------------------------

The tap writer holds the ``tap_*`` input flops and writes each valid tap on port A of the tap table at address
``{tap_write_buffer, tap_user, tap_finger}``, with the word ``{tap_delay, tap_q, tap_i}``. A tap in the same cycle as
``tap_commit`` goes into the buffer being committed. It passes ``tap_commit_seen`` to the sequencer.

The decided-bit writer holds the ``dec_*`` input flops and writes each valid field with a masked write into word 1 of
the user, at the record ``dec_slot``. It has the highest priority at the user table and is granted in the cycle after
the input flop, so it needs no ready. Field codes that the base ignores, and ``dec_slot = 3``, write nothing.

User-table arbiter
------------------

The single port serves the decided-bit writer first, the regenerator second and the register file last. The
regenerator and the register file each have ``*_table_request`` (level), ``*_table_write``, ``*_table_address`` [7:0],
``*_table_write_data`` [63:0], ``*_table_mask`` [63:0] (1 writes the bit), ``*_table_grant`` and
``*_table_read_valid``, with the read data common to all in ``table_read_data`` [63:0]. The decided-bit writer only
writes and always wins, so it has the request, address, data and mask alone. The regenerator's state saves wait in its
holding register until granted. The decoder may write at most one field every two cycles, so the others are never shut
out.

Register file and AXI slave
---------------------------

The AXI slave runs on ``axi_clk`` and holds the AXI-domain registers. The register file runs on ``clk`` and holds the
core-domain registers and the pilot table, and it is the user table's third requester. They meet in the handshake of
the reset section:

============================ =========== ===== ===================================================================
Signal                       Dir (core)  Width Meaning
============================ =========== ===== ===================================================================
``core_request``             in          1     Level, from an ``axi_clk`` flop
``core_write``               in          1     Write access
``core_address``             in          10    Word address, bits [11:2] of the byte address
``core_write_data``          in          32    Write data
``core_write_strobe``        in          4     Byte strobes
``core_acknowledge``         out         1     Level, until ``core_request`` falls
``core_read_data``           out         32    Valid with ``core_acknowledge``
``core_error``               out         1     SLVERR, valid with ``core_acknowledge``
``core_in_reset``            out         1     Flop set by the core's internal reset, cleared on the first edge
                                                 after it, sampled by the slave
``event_toggle``             out         6     One toggle per event: slot done, late, abandoned, timing, step, spread
============================ =========== ===== ===================================================================

The register file gives ``user_enable`` [USERS-1:0] to the sequencer and the pilot byte to the regenerator, and takes
the events, ``slot_cycles`` [16:0] and the state-valid bits from the sequencer. The slave samples ``event_toggle`` on
every other ``clk`` edge, so each toggle flips at most every other cycle. Events of one kind that come in between are
merged into the next flip, which loses nothing because ``IRQ_STATUS`` is sticky. ``CORE_STATUS`` takes its slot number
from the sample writer's ``slot_number``.

Clocks and modes
================

=========== ============= ===================== ===================
Clock       Port          Functional            Scan shift
=========== ============= ===================== ===================
``clk``     ``clk``       11.111 ns (90 MHz)    40 ns (25 MHz)
``axi_clk`` ``axi_aclk``  22.222 ns (45 MHz)    40 ns (25 MHz)
=========== ============= ===================== ===================

The chip's clock generator divides the core clock by two and feeds the same ``axi_clk`` to both copies of the block.
Its rising edges coincide with every other rising edge of ``clk``, so the two clocks are timed together and there are
no asynchronous clocks. Paths between them are single-cycle paths of 11.111 ns, and the register handshake above
never relies on the phase. The block does not divide the clock itself, and the chip must keep the two ports aligned
within the clock uncertainty.

The block has two modes. In ``func`` (``test_mode = 0``, ``scan_en = 0``) it works as described here. In ``shift``
(``test_mode = 1``, ``scan_en = 1``) the tester drives both clock ports with the same 25 MHz clock and shifts the eight
scan chains. Every flop is on a chain, and no chain mixes the two clock domains, so no lockup latch is needed. Clock
gates are ``clock_gate`` wrappers of ``sg13g2_slgcp_1`` with ``scan_en`` on the scan-enable input. They stop the
combiner, accumulator and regenerator outside passes, the interpolator and subtractor outside cleanings, and the
register file between accesses. The register file has one gate for each writable byte, 60 for the pilot table and one
for each byte of the enable bits, so these bytes need no load multiplexers.

Port timing
-----------

Each port budget is the time that the logic outside the block takes, after the clock edge for an input and before
the next edge for an output, measured against the mean arrival of the port's clock at the block's registers. The
functional budgets of the data and AXI ports are the block's timing targets. The scan and reset figures are the
ones that the constraints use, since the targets set none. For the hold checks the outside delay is taken as 0 in both
modes.

========================== =========== ========== ==========
Ports                      Clock       Functional Scan shift
========================== =========== ========== ==========
``rx_*``                   ``clk``     5.0 ns     10.0 ns
``tap_*``, ``dec_*``       ``clk``     5.5 ns     10.0 ns
``cln_*``                  ``clk``     4.4 ns     10.0 ns
``s_axi_*``, ``irq``       ``axi_clk`` 9.0 ns     10.0 ns
``scan_in``, ``scan_out``  ``clk``     1.0 ns     10.0 ns
``rst_n``, ``axi_aresetn`` none        5.0 ns     20.0 ns
========================== =========== ========== ==========

In shift mode the tester drives both clock ports with its 40 ns clock, launches every input up to 10 ns after its
clock edge and samples every output 10 ns before the next edge. In functional mode the tester is idle, and the scan
ports get a nominal 1 ns outside the block. That keeps them timed without taking much of the period from the last
flop of a chain, which can sit far from its pin.

The reset pins have no timing relation to either clock, so they get a maximum delay instead of a budget, and no hold
check. In functional mode each pin feeds only the first flop of its own synchronizer, and the path from the pin to
that flop must take at most 5 ns. In shift mode the pins reach the reset of every flop through the synchronizer
bypass and the tester holds them still while it shifts. That path must take at most 20 ns, half the shift period.

SRAM timing
===========

The table gives the kit's Liberty figures in ns for the port pins that the block uses, read at 0.107 ns on the clock
and signal slews and 10 fF on the read data. The last column is the largest hold requirement over every slew in the
tables. It is printed by ``doc/sram_timing.py`` from the PDK's Liberty files.

========================== ====== ====== =========== ========== ============= ========== ========= ============ ==============
Macro                      Corner Access Setup addr. Setup data Setup enables Hold addr. Hold data Hold enables Hold, any slew
========================== ====== ====== =========== ========== ============= ========== ========= ============ ==============
Sample ring                slow   9.05   -0.60       -0.77      0.45          0.85       0.99      0.41         1.38
Sample ring                fast   3.35   -0.18       -0.22      0.21          0.34       0.37      0.18         0.64
Interference bank          slow   7.48   -0.60       -0.80      0.45          0.85       0.98      0.41         1.38
Interference bank          fast   2.74   -0.18       -0.23      0.21          0.34       0.35      0.18         0.64
Tap table                  slow   5.32   -0.60       -0.80      0.45          0.85       0.98      0.41         1.38
Tap table                  fast   1.93   -0.18       -0.23      0.21          0.34       0.35      0.18         0.64
Tap table above four lanes slow   6.62   -0.60       -0.80      0.45          0.85       0.98      0.41         1.38
Tap table above four lanes fast   2.41   -0.18       -0.23      0.21          0.34       0.35      0.18         0.64
User table                 slow   5.22   -0.60       -0.77      0.45          0.85       0.99      0.41         1.38
User table                 fast   1.91   -0.18       -0.22      0.21          0.34       0.37      0.18         0.64
========================== ====== ====== =========== ========== ============= ========== ========= ============ ==============

A read into a register at the macro's pins takes 9.05 ns of the 11.11 ns period on the ring at the slow corner,
leaving 2.06 ns for wire and register setup, and less on no other macro. We clock the SRAMs about 1 ns ahead of the
registers around them, which adds that 1 ns to every read path. It also turns the data and mask hold of up to 1.38 ns
at the slow corner into about 0.4 ns, and the cost falls on write setup, where over 9 ns are left. Hold buffers are
still expected on data and mask inputs at the fast corner, where a clock advance built from buffers shrinks.

The kit's SRAM fast view is at -55 C while the standard cells' fast view is at -40 C. Sign-off takes the kit's views as
they are, so fast-corner paths that end at an SRAM pin mix the two temperatures.

Floorplan
=========

Outline
-------

Utilization is the standard-cell area without fill, tap, decap or spare cells over the core area minus the macro
area. The floorplan check gives it with the spare cells too. The
outline is set so that the scan-inserted base netlist reaches 50%, and the final drop lands near 54% in the same
outline. At four lanes the macros take:

============================= ====== ====================== ==================
Role                          Count  Size (um)              Area (mm2)
============================= ====== ====================== ==================
Sample ring                   2      784.48 x 626.70        0.983
Interference bank             4      685.49 x 385.37        1.057
Tap table                     1      702.83 x 136.97        0.096
User table                    1      784.48 x 118.78        0.093
Total                         8                             2.229
============================= ====== ====================== ==================

With the first estimate of 0.63 mm2 of cells, the core needs 2.229 + 2 x 0.63 = 3.49 mm2, a 2:1 rectangle of 2,640 x
1,320 um with 64% of it in macros. The outline was sized once more from the base netlist at RTL freeze. Counting each
flop with the area of its scan twin, because the flops are swapped after the floorplan, the base netlist held
0.577 mm2 of cells, so the core needed 2.229 + 2 x 0.577 = 3.384 mm2 and a height of 1,300.8 um. Rounded up to 345
rows of 3.78 um and to the 0.48 um site, that gave a core of 2,608.32 x 1,304.10 um (3.40 mm2) inside a 10.08 um
margin, and a die of 2,628.48 x 1,324.26 um, with 65.5% of the core in macros.

That outline is now frozen for both revisions. The floorplan script takes the die as a setting and checks that it
holds a whole number of rows and sites, and it only measures and records the utilization of the netlist that it is
given (``reports/floorplan.txt``). The base's scan-inserted netlist fills 49.3% of it. The final drop's floorplan reads
the outline, rows, tracks, pins, macros and keep-outs from the base's final database and rebuilds the grid from the
same script, so the frozen parts cannot drift.

Macro placement
---------------

Every SRAM of the kit has its pins on its bottom edge (Metal2), so orientation R0 turns them south and MX turns them
north. Macros stand 10 um in from the core edge and 20 um apart, and every pin edge faces a channel of at least 100 um.
The west column holds banks 2 and 3 on the south edge and the two ring SRAMs on the north edge, with the ring band
between them. The east column stands against the east edge and is 785 um wide, the width of the user table. Bank 0
is on the south edge and bank 1 on the north edge. The user table faces bank 0 across a 100 um channel, and the tap
table stands back to back with it, 20 um above, and faces bank 1. Each position is measured from the core's lower left
corner, which lands on the row grid at (10.08, 11.34) um in the die, and is cut down to the 0.48 um site and the
manufacturing grid, so that no macro can stand past the core edge. The arrangement as built, in core coordinates:

================ ============== ======================= ======================= ===========
Region           Macro          x (um)                  y (um)                  Pins face
================ ============== ======================= ======================= ===========
West, north edge Ring SRAM 0    9.60 to 794.08          667.40 to 1,294.10      down (R0)
West, north edge Ring SRAM 1    814.08 to 1,598.56      667.40 to 1,294.10      down (R0)
West, south edge Bank 2         9.60 to 695.09          10.00 to 395.37         up (MX)
West, south edge Bank 3         715.20 to 1,400.69      10.00 to 395.37         up (MX)
East, north edge Bank 1         1,912.80 to 2,598.29    908.73 to 1,294.10      down (R0)
East             Tap table      1,895.04 to 2,597.87    634.15 to 771.12        up (MX)
East             User table     1,813.44 to 2,597.92    495.37 to 614.15        down (R0)
East, south edge Bank 0         1,912.80 to 2,598.29    10.00 to 395.37         up (MX)
================ ============== ======================= ======================= ===========

The floorplan script finds the macros by their masters, places them from the macro sizes and fails when a channel
comes out under 100 um. It records these channel widths:

====================== ======================================== ===========
Channel                Edges that bound it                      Width (um)
====================== ======================================== ===========
Ring band              Banks 2 and 3, ring SRAMs                272.0
Bank 0 to user table   Bank 0, user table                       100.0
Tap table to bank 1    Tap table, bank 1                        137.6
Centre, south tier     Bank 3, user table                       412.9
Centre, north tier     Ring SRAM 1, bank 1                      313.9
====================== ======================================== ===========

The logic fills the channels, and no unit is fenced into a region. The ring band is meant for the sample writer, the
ring arbiter, the interpolator and subtractor, the output streamer and lanes 2 and 3 of the accumulator. The finger
combiner and the chip regenerator belong in the centre channel, between all four banks and beside the tables, and lanes
0 and 1 of the accumulator and the table writers in the east channels. The centre channel is wider in the south tier
(511.6 um between bank 3 and bank 0, 412.9 um where the user table overhangs), because the bus and the register file
meet the combiner there, while the north tier carries only the tap and decided-bit inputs. Every macro keeps a 10 um
halo free of cells.

The plan's first arrangement had the ring SRAMs on the south edge, banks 2 and 3 on the north edge, and the tap table
below the user table. Its first routed run overflowed global routing at the channel mouths, and the arrangement above
cut the share of the die over capacity from 14% to 9%. Most of that overflow came from the scan chains, which ran up
and down their strips from flop to flop until the stitch order was corrected. With chains stitched row by row, global
routing overflows by 4 tracks and the router closes without violations (``runs/r09_scan_order.rst``). Moving bank 1
beside the ring SRAMs, fencing the combiner and capping the channels' cell density were tried and made routing worse
(``runs/r08_floorplan_trials.rst``).

Pins
----

Pins sit on Metal2 on the north and south edges and on Metal3 on the west and east edges, at least 15 um from the
macros that bound their span:

====== ==================================================================== ===================================
Edge   Ports                                                                Span in core coordinates (um)
====== ==================================================================== ===================================
West   ``rx_*``                                                             y 410.4 to 652.4 (ring band)
East   ``cln_*``                                                            y 786.1 to 893.7 (below bank 1)
North  ``tap_*``, ``dec_*``                                                 x 1,613.6 to 1,897.8 (centre)
South  ``s_axi_*``, ``irq``, ``clk``, ``rst_n``, ``axi_aclk``,              x 1,415.7 to 1,897.8 (centre)
       ``axi_aresetn``, ``test_mode``, ``scan_*``
====== ==================================================================== ===================================

Port registers
--------------

The chip's port budgets leave the block a short path at each port: a pin buffer, a short wire and the first
register. The layout holds every functional port to that. An input's registers are the flops nearest to it in
gates. The sample, tap and decided-bit inputs and the two resets reach a flop through the pin buffer alone, and the
bus inputs reach the slave's capture and handshake flops through one to four gates. An output's register drives it
through the pin buffer. The clock, scan and test ports are left out, since the scan ports' budget allows for a chain
end far from its pin.

The flow finds these cells by query (``flow/port_registers.tcl``) after the pin buffers are inserted and fixes
them at the free sites nearest their pin before global placement, which then places the logic around them. Every
port's pin buffer is placed first, then the next cell of each port, so that the ports of a crowded edge share the
sites near their pins. The cells are released after global placement, and later stages move them only to legalize.
The table of port cells (``reports/port_registers.txt``) lists each port's cells with their distance from the pin.

The bound is 150 um from the pin's centre to each cell's centre (Manhattan), for the register, the gates and every
buffer or delay cell that repair later puts on the port's net. It follows from the area of the port cells and the
pins' spans:

====== ======= ====== ============ =================== ==========================================
Edge   Ports   Cells  Area (um2)   Pin span (um)       Depth of a band along the span at 60% (um)
====== ======= ====== ============ =================== ==========================================
South  109     393    8,261        267                 52
North  54      108    3,821        282                 23
West   19      38     1,344        220                 10
East   18      36     1,274        14                  37 (a half circle)
====== ======= ====== ============ =================== ==========================================

A port at the end of its edge's span has its cells up to a band's depth inward and along the span, so the busiest
edge needs about 100 um. The bound leaves half as much again for legalization and repair. A 150 um wire adds about
30 fF and a few tens of picoseconds at the slow corner, which the port budgets absorb. The floorplan check holds the
placed and the final DEF of each revision to the bound (``make check-floorplan``, ``make check-floorplan-final``),
and a copy of the final DEF with ``rx_valid``'s register moved 400 um inward must fail it
(``make check-floorplan-port-fails``).

Spare cells
-----------

The block carries spare gates, so that a late fix can be made in the metal layers alone. There are 30 groups of ten
cells and a scan flop in every fourth group, 316 cells in all, about 1% of the base's synthesized cells:

==================== ====================== ========= =====================================================
Cell                 Master                 Count     Use in a fix
==================== ====================== ========= =====================================================
Two-input NAND       ``sg13g2_nand2_1``     60        Any gate, with an inverter
Two-input NOR        ``sg13g2_nor2_1``      60        Any gate, with an inverter
Inverter             ``sg13g2_inv_2``       60        Polarity, and a driver for a longer net
Multiplexer          ``sg13g2_mux2_1``      30        A select or a bypass
Scan flop            ``sg13g2_sdfrbpq_1``   8         A missing register or retimed stage
Tie-low              ``sg13g2_tielo``       68        Ties the inputs of its group
Tie-high             ``sg13g2_tiehi``       30        A constant one for a fix
==================== ====================== ========= =====================================================

The groups are spread over the logic, not over the die. After global placement the core is cut into bins of
200 um, and each bin gets groups in proportion to the cell area that placement put there (largest remainder
first), at the centre of its logic (``flow/spare_cells.tcl``). Each group ties the inputs of its four two-input
gates to one tie-low cell and those of its inverters and multiplexer to another, and a spare flop has a tie-low
cell of its own, with its clock and reset held low. Outputs stay open. The cells and their tie nets are marked
don't-touch, so repair leaves them alone, and the scan stitching skips every instance whose name starts with
``spare_``. The floorplan check counts the mix and checks the ties and open outputs in every layout.

A metal-only change takes the free spare of the master it needs nearest to the logic it mends:
``nearest_spare`` in ``flow/spares.tcl`` returns it (a spare is free while its outputs are open), and ``use_spare``
moves its inputs off the tie net and wires it in. ``make spare-query SPARE_NEAR=CELL`` lists the nearest free spare
of each kind to a cell of the final layout. The change then routes only the touched nets, and sign-off compares the
result with the released layout by a frozen comparison of the base layers (``keep = ["base_layers"]``), which lets
only wires and vias change.

Metal revision 1 layout change
------------------------------

Metal revision 1 (section "Metal revision 1: cancellation off") is made on each revision's release 1.1 routed
database with the spare cells above, in the metal layers alone. No cell is added, removed, moved or resized, so the
base layers, filler cells included, stay as released, and so do the pins, the pin order and the outline. The change
routes on Metal1 to Metal3 and Via1 to Via2 only, so Metal4, Metal5, TopMetal1 and the vias between them stay too.
Three scripts make it, and ``make REVISION=mr1 layout`` or ``make REVISION=edch_mr1 layout`` runs them at commit
``543ae1c``; the build of later commits leaves them out:

1. ``flow/mr1_eco.tcl`` reads the released database and builds the logic from the nearest free spares of each
   kind. Its inputs are the registers' own outputs, found by their RTL names, and a buffered copy where an output
   has no room under the fanout limit of 8. The D pins of ``core_error``, ``core_read_data[0]``,
   ``window_has_user`` and ``s_axi_rdata[13]`` move by metal to the new logic. Each spare flop takes its clock from
   the nearest ``clk`` tree leaf with fewer than eight loads, its reset from the nearest register with an
   asynchronous reset, and its scan enable likewise. It joins the nearest ``clk`` chain link whose first flop's
   output is wired on Metal1 to Metal3 alone, since that net loses the next flop's scan input and is routed again.
   The script writes the spares that it used (``eco_spares.tsv``), the touched nets (``eco_nets.tsv``) and the new
   chain order (``reports/scan_chains.tsv``).
2. ``flow/mr1_route.tcl`` routes the touched nets in a scratch session from the DEF. The router rips up and
   moves any net that it may touch, so every other net near the change becomes special wiring that it cannot move,
   and the top routing layer is Metal3. New nets and nets that lost a pin are routed whole, and each of those must
   have been wired on Metal1 to Metal3 alone. A net that gained pins keeps its wiring and gets one branch from the
   new pins to its nearest old pin.
3. ``scripts/splice_routes.py`` splices the routes into the DEF, and ``flow/mr1_final.tcl`` makes the final
   database and runs the router's check, the wiring and antenna checks and the extracted timing.

The GDS keeps the released fill except the squares that the new wiring needs (``flow/fill_eco.py``). The change
uses these spares:

======================== ======= ========= =========================================================
Cell                     Base    Final     Use
                                 drop
======================== ======= ========= =========================================================
``sg13g2_nand2_1``       10      10        Address decode, write enable, commit, has-user and read data
``sg13g2_nor2_1``        11      11        Address and state decode, write enable, has-user flag
``sg13g2_inv_2``         6       7         Polarity
``sg13g2_mux2_1``        3       3         ``CONTROL`` load, sampled copy, read data bit 0
``sg13g2_sdfrbpq_1``     2       2         ``CONTROL`` and the sampled copy
======================== ======= ========= =========================================================

The two flops lengthen two ``clk`` chains by one flop each. The chains then hold these flops (chain 0 is the
``axi_clk`` chain):

============ ===== ===== ===== ===== ===== ===== ===== =====
Revision     0     1     2     3     4     5     6     7
============ ===== ===== ===== ===== ===== ===== ===== =====
Base         115   750   750   751   750   752   750   746
Final drop   115   808   808   808   810   808   809   802
============ ===== ===== ===== ===== ===== ===== ===== =====

In the final drop the spare inverter ``spare_g17_inv_1`` is passed over, because released wiring shuts in its
output pin (``eco/mr1/nets_edch.tcl``).

Low-power layouts
-----------------

The low-power layouts ``lp`` and ``edch_lp`` carry metal revision 1's function, with three mends, for the base and
the final drop on a new full mask set, with less logic power and fewer repair cells. They are laid out anew from synthesis in release
1.1's outline, with the same die, pins and pin order, macro places and power grid (rails, Metal5 macro straps,
TopMetal1 straps and their vias), the same 316 spare cells and rule, port registers at their pins and eight scan
chains, so a chip can take any of the six layouts. Apart from the mends, every port behaves cycle for cycle as in
metal revision 1, and ``PARAMETERS`` reads the same, because the chip's own identification tells the mask sets
apart. Every target of this specification holds unchanged.

Inside, they differ from metal revision 1 in these ways:

- RTL (``eco/lp/rtl.patch``, applied after metal revision 1's patches): 33 clock gates, each the RTL's own
  ``clock_gate`` with the scan enable, in front of 931 flops that load rarely. They hold the output streamer's
  buffers and sample stages, the ring and user-table read registers, the tap and sample writers' registers, the
  register file's access and read copies, the event counters, and the slot sequencer's slot copies, counts and
  per-user state. Each gate opens in exactly the cycles where its registers load, and the load multiplexers go.
- RTL mends (``eco/lp/rtl_mends.patch``, applied last): the commit that samples a user disabled clears its
  state-valid bit ("State validity"), a commit before the first slot end after a reset raises no ``TIMING`` ("Slot
  schedule"), and the AXI slave starts a core access only once the core is neither busy nor acknowledging
  ("Register transfers between the domains"). Release 1.1 and metal revision 1 keep the earlier behaviour
  (integration notes, "Low-power layouts").
- Clock trees: leaves of up to 150 um with 8 flops where they fit, and a slew aim of 0.10 ns at the clock pins.
  The SRAMs' own branch, about 0.9 ns ahead of the flops at the slow corner, is built as before.
- Resets, scan enable and test mode: each synchronized reset and the scan enable reach their pins through a buffer
  tree built by query (``flow/lp_trees.tcl``). Loads are cut by place into clusters of at most eight, a buffer goes
  to each cluster's middle, and the buffers are clustered again, so every level is as full as the fanout limit
  allows and no buffer drives a single load. A leaf cluster wider than 600 um is cut in two, so that port
  registers at far pins get a leaf of their own. Repair leaves these trees as built.
- Ties: every flop without a reset has its own tie cell beside it, or shares one with close neighbours, in place
  of one tie net under a buffer tree.
- Repair: placement buffers and sizes nothing, repair keeps synthesis's logic and inverters, and the registers that
  take an SRAM's read data are placed beside its pins. Every single-drive gate into an SRAM input, and each gate
  that feeds one, has the double drive, since an SRAM input may see at most 0.6 ns of slew. Hold repair aims at
  0.05 ns, and setup repair on the extracted routes keeps 0.8 ns in hand.

Two more targets hold for each low-power layout: buffers and inverters that layout adds on data nets (outside the
clock trees, the scan-enable and reset trees, port buffers and spares) number at most half of release 1.1's count
for the same revision, which is 2,229 for the base and 2,312 for the final drop (tie nets are left out of both
counts), and every reset pin sees at most 0.3 ns of slew at the slow corner. Logic power at the workload
(``power_mw`` less ``macro_power_mw``, typical corner) is at least 18% under metal revision 1's, 16.5 mW for the
base and 17.6 mW for the final drop, and total power is no higher. ``make REVISION=lp lockstep`` plays every run
of metal revision 1's bench into metal revision 1's RTL and the low-power RTL and compares every output in every
cycle; the low-power bench's run with the mends' cases is not compared.

Fill
----

The kit's density rules ask for 35 to 60% of Activ and of each metal from Metal1 to Metal5 over the die, 25 to 70% of
TopMetal1 and TopMetal2, at least 15% of GatPoly, and 25 to 75% of each metal in every 800 um window. The cells, SRAMs
and wires alone reach 16 to 34% on most of these layers, so ``make gds`` adds fill to the top cell of the merged GDS
(``flow/fill.py``). Every fill shape is a floating square on the layer's filler datatype (22):

=========== ====================== ========= =====================================================================
Layer       Square (um)            Gap (um)  Kept out of
=========== ====================== ========= =====================================================================
Activ       3.4                    1.2       Every cell's outline and 1.1 um around it, and the SRAMs with 2 um
Metal1 to 4 2.4, then 1.2          0.42      0.42 um around the layer's shapes, and the SRAMs with 2 um
Metal5      2.4                    0.6       0.42 um around the layer's shapes
TopMetal1   7.0                    3.0       3 um around the supply straps
=========== ====================== ========= =====================================================================

Squares that two neighbouring free polygons place corner to corner closer than the space rule are dropped in pairs,
since each polygon takes its own pattern origin. No device layer may lie over a cell, so Activ fill goes only where
there is none: in the die margin, the macros'
halos and the gaps between SRAMs. The metals are filled wherever they are free, between the rails of filler cells
too, and the smaller squares take what the larger ones leave. An SRAM's outline is a keep-out only on the layers
that it draws (Activ to Metal4), so Metal5 and TopMetal1 are filled over the SRAMs, between the macro straps. All
fill stays 1 um inside the die. GatPoly needs no fill, and nothing is put on TopMetal2, which belongs to the chip.
The fill is not in the extracted parasitics, but no fill shape comes closer than 0.42 um to a wire.

The kit's density deck measured these densities over the die on the base, without fill on the layout of release
1.0 and with fill on that of release 1.1 (``runs/r22_density.rst``, ``runs/r23_release_1_1.rst``):

=========== ============= ============== ===============================
Layer       Without fill  With fill      Kit's global range
=========== ============= ============== ===============================
Activ       33.96%        36.38%         35 to 55%
GatPoly     18.96%        18.91%         15% or more
Metal1      32.63%        41.09%         35 to 60%
Metal2      28.83%        36.64%         35 to 60%
Metal3      32.98%        39.63%         35 to 60%
Metal4      33.35%        45.26%         35 to 60%
Metal5      16.23%        47.24%         35 to 60%
TopMetal1   5.69%         43.04%         25 to 70%
TopMetal2   0%            0%             25 to 70%
=========== ============= ============== ===============================

Metal2 has the least margin, because the channels' routing leaves it few free gaps. With fill, every 800 um window
holds 30.7% or more of each metal from Metal2 to Metal5 (the lowest was 12.6% on Metal5 without it), against the
kit's 25 to 75%.

TopMetal2 cannot meet its minimum inside the block, because the block leaves that layer to the chip. The chip's supply
straps (10 um every 75 um, Power in the integration notes) cover 13% of the block, and the chip must fill TopMetal2
up to 25% around them.

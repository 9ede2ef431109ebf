=============
Design review
=============

The plan was reviewed against the requirements before design work started, and reviewed again once the
specification's first version stood. The final drop's plan was reviewed the same way before its RTL. Each row gives
the case that failed, how serious it was, what changed in the design (or why nothing did), and the run or check that
covers it. Testbench runs carry their names from the
testbench's run table in ``tests/README.rst``, and tests of the Python reference model are called model tests. A run
that fails at present is named with its weakness. The last table lists the known weaknesses found after the reviews,
in the RTL, in its verification and in the layout, with those since fixed marked so.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The history fill for a wide finger spread was not budgeted. At two chips per cycle, 32 users with fingers
       255 chips apart need 55,792 cycles a slot, over the 54,000 available.
     - Serious
     - The regenerator fills at ``LANES`` chips per cycle, zero-tap fingers do not count in the spread, and the spread
       is bounded at 252 chips. The budget table gives the worst slot.
     - ``worst`` (32 users at a 504 half-chip spread, stepping 252 chips every slot, ``SLOT_CYCLES`` at most
       54,000); ``workload`` prints the nominal slot's cycles; model test ``test_budget_rows``
   * - DR-2
     - A fixed regenerator rate starved five and six lanes (58,160 and 68,720 cycles a slot), and odd lane counts
       have no constant select offset in a shift-register history.
     - Serious
     - The regenerator's rate follows ``LANES`` and the history is circular, indexed per position.
     - Synthesis at every ``LANES`` from 3 to 6 in ``runs/r01_cell_counts.rst``; the specification's cycle budget
       for each value
   * - DR-3
     - The next slot's long-code state was saved at the end of the second window's run, 8 + S/2 chips past the next
       slot's start chip, so every later first window used a shifted code. A growing delay could not be followed.
     - Serious
     - The state is saved where the next slot's first pass starts for the current largest delay, together with that
       delay, and the next slot steps forward or back by the change.
     - ``delays`` (over five slots, delays that stay, grow and shrink, steps of exactly 252 chips both ways and one
       of 253, every user's state words read back after each slot); model tests
       ``test_step_at_bound_keeps_state`` and ``test_step_beyond_bound_invalidates``
   * - DR-4
     - No frame timing reached the regenerator, and a 12-bit delay cannot express a user whose slot starts 2,048
       chips or more into the cell's slot.
     - Serious
     - ``rx_frame_start``, a block frame counter, a per-user frame offset in 256-chip units, a reload at each user
       frame start, and new users cleaned from their first frame start.
     - ``frame`` (a cell frame boundary, users at frame offsets 0, 9 (2,304 chips), 135, 142 and 149, each
       valid from its own frame start); model test ``test_new_user_waits_for_its_frame_start``
   * - DR-5
     - With ``rst_n`` held low (an unused antenna), a core access held ARREADY low and stalled the master, and the
       status register could not be read either.
     - Serious
     - During a core reset, core accesses get SLVERR with read data 0 at once and AXI-domain registers answer.
     - ``core_reset`` (with ``rst_n`` held low, core registers and the user table answer SLVERR with read data 0
       within 8 ``axi_clk`` cycles, ``STATUS`` and the other AXI-domain registers answer, and no write lands)
   * - DR-6
     - An asynchronous reset edge just before a capturing clock edge cleared launch or address flops inside a
       capture or hold window, so another user's table word could be written.
     - Serious
     - Each reset pin goes through a synchronizer in its own domain, so both edges of every internal reset are timed.
       The specification gives the outcome of each reset in each cycle of a register transfer.
     - ``resets`` (both resets at minimum length, alone and together, during passes and in each cycle of a
       user-table transfer, then the user's other half, a neighbour's word and the users' state words read back),
       from a random state
   * - DR-7
     - Only the interpolator cleared the banks, so power-up contents, an abandoned slot or a reset in mid-pass left
       sums that the next slot subtracted again.
     - Serious
     - The first enabled user of a window writes instead of adding, and a window without an enabled user is not
       cleaned.
     - ``abandon`` (early and missing commits, each followed by normal slots) and ``resets`` (passes cut by
       resets), both from a random state of every flop and memory; model test
       ``test_abandoned_slot_clears_states``
   * - DR-8
     - The tables did not fit the 690 um east column, and the free area lay in an east strip away from the combiner,
       which reached 63% density.
     - Serious
     - A 785 um east column, the combiner in a centre channel between all four banks, and the streamer beside the
       ring. The arrangement as built is in the specification's floorplan section.
     - ``scripts/check_floorplan.py`` in CI (macro orientation, every pin edge facing at least 100 um, pin sides,
       utilization), and the density map of the first global placement (``flow/density.tcl``), which puts the
       combiner's region at a mean of 57% and 74% at the 90th percentile
   * - DR-9
     - At a 256-chip spread one cycle's reads cover 258 chips, two more than the history.
     - Minor
     - Spread bound of 504 half-chips (252 chips).
     - An assertion in the finger combiner on every finger offset against the history; ``delays`` (a pass at 506
       half-chips, which sets ``SPREAD`` and adds nothing) and ``worst`` (every user at exactly 504); model test
       ``test_spread_beyond_bound_in_both_windows``
   * - DR-10
     - The clock pins stood on the south edge in the port table and on the north edge in the floorplan text.
     - Minor
     - Clocks and resets on the south edge.
     - ``scripts/check_floorplan.py`` (pin sides)
   * - DR-11
     - SRAM data and mask hold (1.03 to 1.21 ns at the slow corner, more at slow slews) was understated as the
       address's 0.85 ns.
     - Minor
     - SRAM clocks about 1 ns early, hold buffers expected on data and mask at the fast corner. The specification's
       SRAM table gives the kit's figures.
     - Hold at the fast corner in sign-off: +0.063 ns (run r11) and +0.065 ns (run r15)
   * - DR-12
     - With write-back in place, a late window could not leave uncleaned as written.
     - Minor
     - Each word leaves as it stands in the ring, and the subtractor writes no word that has left. A window whose
       first word has left is not cleaned at all.
     - ``abandon`` (a window whose cleaning starts as its first words leave, compared word by word, and a window
       committed too late to be cleaned). It passes since weakness 2 was fixed (runs r11 and r13)
   * - DR-13
     - Nothing defined the output for the first 10,240 samples after a reset.
     - Minor
     - ``cln_valid`` stays low until 10,240 samples have been accepted from the first slot start.
     - Every run from the reset at its start, since ``cln_*`` must hold zero until the first expected sample;
       ``core_reset`` and ``resets`` after a reset in mid-run; model test
       ``test_latency_and_untouched_without_users``
   * - DR-14
     - Slot k's chips can need bits that the decoder writes only after the user's slot ends, and no deadline was set.
     - Minor
     - Deadlines at the tap commit and 20,000 cycles after the slot end, three records kept, and the outcome of a
       late write (the record as it stood) specified.
     - ``decided`` (bits written before the commit, between the windows, after the window 1 passes and never,
       each pass compared with the record as it stood when the pass started)
   * - DR-15
     - 32 users of four fingers can sum to 18 bits in a 16-bit bank word, and taps that already hold the gain would
       count it twice.
     - Minor
     - Impulses in units of 1/64 sample LSB with saturation in user order, and taps defined as the normalized channel
       with the gain folded in once per user.
     - ``saturation`` (six users of one code with full-scale taps, so that bank sums and cleaned samples clip);
       model test ``test_saturation``
   * - DR-16
     - The user table's single port had no priority between the decided-bit writer, the regenerator and AXI.
     - Minor
     - The decided-bit writer first, then the regenerator with a holding register for its saves, then AXI.
     - ``collisions`` (decided bits every other cycle, back-to-back AXI table accesses and the regenerator's state
       saves on the user table)
   * - DR-17
     - The SRAMs' fast view is at -55 C while the cells' is at -40 C.
     - Minor
     - None in the design, because this is the kit as shipped. The specification notes it and sign-off takes the
       kit's views.
     - Fast-corner sign-off with the kit's views (runs r11 and r15)
   * - DR-18
     - E-TFCI, RSN and the happy bit are decided only after a subframe's last slot, too late for the first two slots.
     - Open for the final drop
     - The final drop regenerates the E-DPCCH only in the third slot of each subframe, and the decoder delivers the
       bits with ``dec_slot = 2``. The base reserves the fields and codes. The final drop's review (FD-1, FD-2)
       replaced the rule on which passes use the bits.
     - See FD-1 and FD-2 in the review of the final drop's plan

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A user symbol that crosses the slot end is only received up to 256 chips after it, so the decoder cannot
       decide it by a tap commit that comes early, and the second window would subtract wrong chips.
     - Serious
     - Bits of a symbol that ends after the slot end are due 20,000 cycles after the slot end, and second-window
       passes start no earlier. No such symbol has chips in the first window.
     - ``decided`` (with the commit 600 cycles after the slot end, one user's record written about 11,300
       cycles after it is seen by the window 1 passes and not by window 0). A write in the last allowed cycle is
       not driven, see weakness 5
   * - 2
     - The decided-bit port did not say which of the three slot records a write was for.
     - Serious
     - ``dec_slot[1:0]``, the user's slot number modulo 3, is a base port and selects the record.
     - ``decided`` (the three records of one user written through ``dec_slot`` 0 to 2 and read back,
       ``dec_slot = 3`` and the reserved field codes ignored); every run files its bits by ``dec_slot``
   * - 3
     - Enable and state-valid bits kept in the user table's SRAM come up random after power-up and survive a reset,
       so stale users ran with stale states.
     - Serious
     - One enable and one state-valid flop per user, with reset. Enabled users with zero taps still save their states.
       After a reset or an abandoned slot a user stays invalid until its next frame start.
     - ``core_reset`` and ``resets`` (``USER_ENABLE0`` and ``USER_VALID0`` read 0 after a core reset);
       ``delays`` (a user with all-zero taps, its state words read back every slot); ``abandon`` and ``resets``
       from a random state; model test ``test_new_user_waits_for_its_frame_start``
   * - 4
     - A 64-chip step bound fails whenever the largest-delay finger fades out, which moves the largest delay by up to
       252 chips in one slot.
     - Serious
     - The step bound is the legal spread, 252 chips. The worst slot at four lanes is 53,648 cycles. At five and six
       lanes the worst row misses the budget by 40 and 224 cycles, so those values need the next user's setup
       overlapped with the current pass.
     - ``worst`` (a 252-chip step for every user in every slot) and ``delays`` (steps at and beyond the bound);
       model test ``test_budget_rows``
   * - 5
     - Halving the position minus the delay with the remainder dropped put each chip on two consecutive positions,
       so the filter's output was not the raised-cosine waveform (5.7 sample LSBs off).
     - Serious
     - A finger adds nothing where the position minus its delay is odd, so impulses are one chip apart.
     - ``workload`` (samples made of every user's DPCCH plus noise, compared with the model sample by sample) and
       ``delays`` (fingers at odd and even delays); model tests ``test_estimate_follows_the_raised_cosine`` and
       ``test_check_fails_for_held_chips``
   * - 6
     - A backward step from a state at a user frame start needs chips of the previous frame, which the generator
       cannot reach by stepping back from its reload value.
     - Minor
     - A backward step across chip 0 loads the frame-end state (y constant, x a fixed linear map of the code number)
       and steps back from there.
     - ``frame`` (a step of 250 chips back across a user's frame start); model test ``test_backward_step``

Review of the final drop's plan
===============================

The final drop's plan, as the specification and interface of the base settled it, was reviewed against the
requirements before its RTL. The fixes are in the specification's section "Final drop: E-DPCCH" and in the interface.
Bench runs named ``edch_*`` belong to the final drop's testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - FD-1
     - A user with a 2 ms TTI and the E-DPCCH enabled is decided as E-TFCI 37, RSN 0 and happy bit 1 in subframe
       ``n``. In subframe ``n + 1`` the UE sends no E-DCH, the decoder writes nothing, and every pass after the
       deadline rebuilt the old code word from record 2, so the block subtracted a signal as strong as the user's
       DPCCH that was never sent. The same happened before the first decision after enabling, after a core reset
       (the user table keeps its records) and after a late decision. E-DCH traffic is bursty, so in most subframes
       the drop would have added interference.
     - Serious
     - The decision arrives as one ten-bit field (code 3, ``dec_slot = 2``), written in one masked write, which sets
       a per-user valid flag in a reset flop. A pass uses the record only with the flag set, and the flag is cleared
       by the first pass that covers no third slot, by a pass that reads ``edch_enable = 0``, by a commit that
       disables the user, by an abandoned slot and by a core reset. ``EDCH_VALID0`` and ``EDCH_VALID1`` show it. A
       write after the decoder's window is a decoder fault that can still reach the next subframe, because the port
       does not say which subframe a decision is for.
     - Model tests ``test_absent_subframes``, ``test_check_sees_a_written_subframe``,
       ``test_first_subframe_after_enabling``, ``test_core_reset_between_subframes``, ``test_late_decision``,
       ``test_early_write_is_cleared_by_a_pass_that_covers_no_third_slot``, ``test_edch_enable_clear`` and
       ``test_disable_and_abandon_clear``; bench runs ``edch_tti2`` (subframes with and without a decision),
       ``edch_enable`` (the E-DPCCH and the user enabled and disabled mid-frame and per user, a core reset between
       subframes, ``EDCH_VALID*`` read back) and ``edch_timing`` (decisions in time, late and never)
   * - FD-2
     - A user at frame offset 1 with every finger at 100 half-chips has its third slot at positions 612 of block slot
       ``j`` to 610 of ``j + 1``. Only passes of ``j + 1`` after the deadline regenerated it, 306 chips or 12% of
       the slot (4% of the subframe's E-DPCCH energy), although a decision written up to about 12,800 cycles after
       the slot's last chip arrived could still reach the window 1 passes of ``j`` (62%). Over all frame offsets the
       rule kept about a sixth of the E-DPCCH energy.
     - Serious
     - Every pass that starts with the flag set and covers the third slot regenerates the chips of it that it runs,
       in whichever block slot. The specification gives the share as a function of frame offset, finger delay and
       decision time, and a table for offsets 0, 1, 5 and 9 modulo 10. The review's example now keeps 62.0% of the
       third slot for a decision within about 12,800 cycles of its last chip. Those cycles count from the last
       chip's arrival, about 7,150 cycles after the end of slot ``j``, and not from that end.
     - Model tests ``test_share_against_the_formula`` (frame offsets 0, 1, 5, 9 and 11, decisions first seen by six
       windows, shares from the banks), ``test_specified_table`` and ``test_review_example``; bench run
       ``edch_timing`` (the same offsets, decisions at several times, compared with the model)
   * - FD-3
     - The E-DPCCH is on the I branch with C256,1 and its own gain, so a finger weighs the chip by ``tap_c`` plus a
       rotated ``tap_ec`` with a sign, not by a signed tap, and one pass holds chips with and without E-DPCCH. A flag
       per history entry would cost about 48,500 um2 (256 entries of flops and multiplexers, 32 more wide selects)
       and, with the second tap and wider term multiplexers, put the final drop at about 56.7% in the frozen outline,
       with the growth in the centre channel.
     - Medium
     - The history keeps its two-bit chip. The E-DPCCH enters through a second folded tap per finger: each finger
       chooses one of three effective taps (``tap_c`` and ``tap_c`` plus or minus ``ec_q - j ec_i``) from a table of
       16 two-bit entries per pass, one per 128-chip half-symbol, read by chip index. The units table plans 2,350
       more cells (33,372 in all), about 54.4% utilization in the frozen outline, above the review's 53% for the
       same format because the estimate counts the effective-tap registers and adders.
     - Model test ``test_bank_positions`` (bank positions rebuilt through the half-symbol table equal the model's);
       the final drop's first synthesis count per unit against the units table, its scan-inserted utilization and
       the density map at its first global placement (run r14); ``edch_delays``, for tables that start in the
       slot before the window's
   * - FD-4
     - The 8-bit ``beta_ec`` field ends at 255/128, below the amplitude ratio of 2.0 (30/15) that the largest
       quantized E-DPCCH gain gives.
     - Minor
     - ``beta_ec`` is nine bits at word 0 [50:42], values above 256 act as 256, and ``edch_enable`` moves to [51].
     - Model tests ``test_fold_limits`` and ``test_saturation_with_both_gains`` (``beta_ec`` 256 and 511 give the
       same banks); bench run ``edch_gain`` (``beta_ec`` at 0, 256 and 511)
   * - FD-5
     - The (30,10) code, the E-TFCI bit order and the mapping of the third slot's ten coded bits were not given, so
       the RTL and the testbench could each pick their own.
     - Minor
     - The specification gives the coder's word ``{e_tfci, rsn, happy}`` with each field's least significant bit
       lowest, the basis rows 20 to 29 as masks, coded bit ``20 + s`` in symbol ``s`` of the third slot, the sign
       of each half-symbol and a worked example (``dec_bits = 0x225``).
     - Model tests ``test_definition``, ``test_reed_muller_structure``, ``test_distances`` (with a one-bit change
       of the basis table that it catches), ``test_worked_example`` and ``test_record_fields``; bench run
       ``edch_tti2`` against the model
   * - FD-6
     - The bank saturation rule weighed the taps by ``beta_c`` alone, and a user's sum can now reach 8,192, one more
       than 14 bits hold.
     - Minor
     - The rule adds ``|ec_i| + |ec_q|`` of every user whose E-DPCCH the window regenerates, and the combiner's sums
       are 15 bits.
     - Model tests ``test_saturation_with_both_gains``, ``test_no_saturation_within_the_rule`` and
       ``test_user_sum_needs_fifteen_bits``; bench run ``edch_gain`` (banks and cleaned samples clipping)
   * - FD-7
     - With a 10 ms TTI the code word is known before the first two slots of the later subframes, which the plan
       did not use.
     - Minor
     - Not used, because the block keeps no TTI length or boundary per user, a decision from the first subframe rests
       on a fifth of the TTI's energy, and a wrong code word adds interference as strong as the DPCCH. The decoder
       writes each subframe's decision in that subframe's window.
     - Model test ``test_ten_ms_tti``; bench run ``edch_tti10``
   * - FD-8
     - The second tap and the half-symbol table add work to every pass's setup, about one cycle, which leaves
       53,712 of the 54,000 cycles in the worst slot at four lanes.
     - Minor
     - The specification budgets 17 setup cycles per pass in the final drop and gives the worst slot, 0.5% under the
       budget.
     - Bench run ``edch_worst`` (every user at the largest spread and step with the E-DPCCH regenerated,
       ``slot_cycles`` at most 54,000); ``edch_timing`` prints ``slot_cycles`` of the nominal slot
   * - FD-9
     - The centre channel's density after the drop was not estimated.
     - Minor
     - The specification estimates the combiner at about 0.205 mm2, up from 0.163 mm2, beyond what the north tier
       holds at the placer's uniform density of about 0.71, so it spreads into the south tier.
     - The density map at the final drop's first global placement (run r14)

Review of release 1.0
=====================

Release 1.0 was read as a chip team's hand-off reviewer would read it, and rebuilt from a clean checkout beside the
locked limits. Its findings were fixed for release 1.1, in the order of the rows below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RR-1
     - Port registers stood far from their pins, against the specification and the chip's port budgets: the
       cleaned-sample registers 1,939 um from the east edge, ``rx_valid``'s about 800 um inside the west edge,
       and the long port nets picked up antenna diodes (known weakness 16).
     - Serious
     - Each functional port's first register, its pin buffer and the gates between are found by query and fixed
       at the free sites nearest the pin before global placement (``flow/port_registers.tcl``). The specification
       derives a bound of 150 um. The farthest port cell is now 109 um from its pin in the base and 111 um in the
       final drop, and the worst clock-to-output of the cleaned samples fell from 3.48 to 2.38 ns (base, slow
       corner).
     - The floorplan check's port register rule on the placed and final DEF of each revision, and
       ``make check-floorplan-port-fails`` (``rx_valid``'s register moved 400 um). ``runs/r23_release_1_1.rst``
   * - RR-2
     - The block carried no spare cells, so a late fix needed new base layers.
     - Moderate
     - 316 spare cells (NAND2, NOR2, inverters, multiplexers, scan flops and tie cells, about 1% of the logic)
       spread over the logic by its area, tied, unloaded, don't-touch and out of the chains
       (``flow/spare_cells.tcl``). ``flow/spares.tcl`` finds the nearest free spare of a kind for a metal-only
       change.
     - The floorplan check's spare rule, ``make spare-query``, scan, equivalence, the four-state run, the scan
       shift bench and sign-off with the spares in
   * - RR-3
     - The scan rule stopped at inverters, so it failed on the routed DEFs and ran on the placed DEF only (known
       weakness 15).
     - Minor
     - The rule traces through buffers and inverter pairs with the polarity counted, and runs on each final DEF.
     - ``make check-floorplan-final`` and ``make check-floorplan-scan-fails`` in ``make signoff``
   * - RR-4
     - The LEF abstract's outline started at the layout's origin, 1.26 um below the die, so it was 1.26 um taller
       than the die.
     - Moderate
     - The abstract and the views GDS are moved into the die's frame, origin at the die's lower-left corner, with
       ORIGIN and FOREIGN at zero (integration notes, Views).
     - ``scripts/compare_abstract.py`` in ``make views``, and ``make abstract-check-fails`` (a copy moved by one
       track)
   * - RR-5
     - Eight lines of ``flow/`` used options that only the layout tool has.
     - Minor
     - The options stand behind procedures in ``tools/layout_procs.tcl``. Both revisions rebuilt to the same DEFs.
     - ``runs/r21_layout_procs.rst`` (checksums)
   * - RR-6
     - The kit's density rules were never run on the filled layouts.
     - Moderate
     - The density rules run in both sign-off configurations, and ``make gds`` fills the merged GDS
       (``flow/fill.py``). Every density rule of the block passes but TopMetal2's global minimum, which is the
       chip's (``signoff/pending``). The first fill broke the kit's filler space rules where squares of neighbouring
       free polygons met corner to corner (127 markers in the base's release run); the fill step now drops every
       such pair (commit ``50a7147``). Both revisions' refilled GDS files pass every rule of the main, extra and
       density decks but TM2.c.
     - Sign-off's ``drc`` check with ``[decks] density = true``, ``runs/r22_density.rst``, ``runs/r23_release_1_1.rst``,
       ``runs/r24_release_1_1_rerun.rst``
   * - RR-7
     - Mutant 31 of the final drop's draw, a wrong-slot select of the E-DPCCH half-signs, passed the bench (known
       weakness 17).
     - Moderate
     - The final drop case ``edch_far_delays`` regenerates half-symbols 8 and 9 of a pass's first slot with the
       E-DPCCH present and the DPCCH bits of the two slots differing.
     - ``runs/r20_edch_survivor31_case.rst``: the case fails with ``+signoff_mutant=31`` on the mutation check's
       own bench build and passes without it
   * - RR-8
     - Both revisions' mutation draws pass or miss their bar by one with the speed of the machine, since the
       sign-off command's analysis of the busy-term mutant runs under a fixed CPU limit, so a ``tool:`` row can go
       stale and CI's mutation steps can be refused for that alone. CI took about 27 minutes beside two whole
       sign-offs, against the 20 it aims at.
     - Minor
     - Each row stands as the recorded whole sign-offs of run r24 found it: 25 of 30 in both. The analysis needs 8
       to 20 s of processor time against its 14 s limit, by the processor it lands on, and 14 check runs finished
       it in 6 (base) and 5 (final drop). Since run r31 CI's mutation step runs the check with the revision's row
       and, after a run that failed on the stale row alone, without it, and back after a miss, up to four runs
       (``scripts/mutation_step.py``); any other failure ends the step. The README says how CI's mutation step
       behaves and why. CI prints each step's time (1,103 s in CI on
       ``8f7a0da``). Open, with a ``tool:`` reason: patience 1, 3 and 6 give the analysis the same limit.
     - ``runs/r23_release_1_1.rst``, ``runs/r24_release_1_1_rerun.rst``, ``runs/r25_mutation_analysis.rst`` and
       the CI runs recorded there

Review of metal revision 1's plan
=================================

The plan of metal revision 1, a functional change in the metal layers alone on release 1.1's routed databases
(specification, "Metal revision 1: cancellation off"), was reviewed against the requirements and the block as
built, by reading. It found no fault in the E-DCH flag, each reset alone, the first access after a reset, a write
in the commit cycle or a commit in the completing cycle.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MR-1
     - Suppressing ``clean_start`` leaves the sequencer in ``CLEANING`` for good. Gating the ``DRAIN`` decision
       reads a copy that an early commit during window 1's drain has reloaded: slot ``k`` committed 30,000 cycles
       after its end with the bit clear, the bit then set and slot ``k + 1`` committed in the drain leaves slot
       ``k``'s finished window 1 uncleaned (2,560 samples), or cleans a cancelled one.
     - Serious
     - The bit is decided when each window starts, where the has-user flag is loaded, so a cancelled window takes
       the existing path of a window without an enabled user.
     - Cases ``mr1_cancel`` and ``mr1_drain`` (abandoning commits at 11 offsets around window 1's drain, the bit
       changed between the commits); a copy that decides at ``DRAIN`` fails ``mr1_drain`` in both revisions
       (``tests/README.rst``)
   * - MR-2
     - The flow's ECO stage routes each changed net again on Metal2 to Metal5, the router moves neighbours and
       clock trunks, lowering the top layer stops at old guides, and a moved Metal4 shape moves the fill, so the
       masks from Via3 up would change.
     - Serious
     - New nets and nets that lost a pin (wired on Metal1 to Metal3 alone) are routed whole, and each net that
       gained pins gets a branch, in a scratch session from the DEF with every other net held as special wiring
       and Metal3 as the top layer. The splice adds the branches to the released wiring.
     - ``frozen`` in both changed revisions' sign-off (Via3 to TopMetal1 held) and the mask list: Via1, Metal2,
       Via2 and Metal3 change (``runs/r27_metal_revision_1.rst``)
   * - MR-3
     - The floorplan check's spare rule wants tied inputs and open outputs, and its scan rule the released
       stitching, so the changed revisions fail ``make signoff``.
     - Medium
     - The change script writes the used spares and the new chain order, and for the changed revisions the check
       accepts exactly those spares and chains, still failing on a wired spare that the list does not name.
     - ``make check-floorplan-final`` and ``check-floorplan-spare-fails`` on both changed revisions, which run
       at commit ``543ae1c``
   * - MR-4
     - Four whole sign-offs side by side need about 50 GB against the machine's 47.
     - Medium
     - ``make signoff`` runs the released pair and then the changed pair.
     - ``runs/r28_release_1_2.rst``

The change's own requirements, each with its check:

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - MC-1
     - Link tests that disable every user to stop the cleaning lose every state-valid bit, so cleaning comes back
       only at each user's next frame start, up to 15 slots later.
     - Medium
     - ``CONTROL.CANCEL_OFF`` at ``0x12C``, sampled at each commit, cancels the cleaning of whole slots;
       ``PARAMETERS`` [15:13] reads the metal revision. Specification, interface and model first.
     - Model tests; cases ``mr1_cancel``, ``mr1_resets``
   * - MC-2
     - The released RTL and bench are frozen, so the change must not touch them.
     - Medium
     - ``eco/mr1/rtl.patch`` and ``tb.patch`` apply without fuzz to both revisions' sources; the cases were
       written from the specification by another author than the patch's.
     - Both changed revisions' bench (12 runs, workload figures unchanged), coverage, bound unit checks and
       mutation check; the new cases fail on the released RTL and on two broken copies
   * - MC-3
     - A change made by the flow's own stages adds, moves or resizes cells and remakes every mask.
     - Serious
     - Spares wired in by query, four D pins moved by metal, only the touched nets routed; clocks from leaves
       under the fanout limit; both flops joined to chains by metal.
     - ``frozen`` (0 cells added, removed, moved or resized), router check, scan shift through every chain,
       ``runs/r27_metal_revision_1.rst``
   * - MC-4
     - A changed revision signed off against the wrong reference or the released limits' copy would hide a fault.
     - Medium
     - Own configurations with the locked limits, goals of the change, ``[frozen]`` against release 1.1 and
       equivalence with the synthesized patched RTL.
     - ``equiv`` and ``frozen`` pass on both; the whole sign-offs of r28
   * - MC-5
     - The chip team may hold base-layer masks, so a base layer must not change.
     - Serious
     - The mask list compares each changed GDS with its released GDS and fails on a base layer or a held layer.
     - ``make mask-list`` and ``mask-list-fails`` (a copy with one cell moved by a site is rejected), which run
       at commit ``543ae1c``
   * - MC-6
     - A changed revision's views could offer the chip another abstract or pin order.
     - Medium
     - ``make views`` builds the changed revisions' views and compares abstract and pin order with the release's.
     - ``views-release-compare`` (a released abstract moved by one track is rejected), which runs at commit
       ``543ae1c``
   * - MC-7
     - The fill is not in the extraction, and the fast corner's hold margin is about 61 ps.
     - Medium
     - Measured once on the base with the fill extracted as grounded metal: hold stays +0.061 ns, and above
       +0.024 ns under a per-net bound, so no metal fix was needed.
     - ``runs/r26_fill_timing.rst``
   * - MC-8
     - CI would not see the changed revisions' bench.
     - Minor
     - CI runs lock, design and bench for both changed revisions; their mutation checks run in ``make signoff``,
       since two more would take CI well past 20 minutes.
     - CI steps ``mr1:ci-bench`` and ``edch_mr1:ci-bench``
   * - MC-9
     - Release 1.2 must rebuild release 1.1 byte for byte and sign off all four revisions from a clean checkout.
     - Medium
     - ``make signoff`` builds the four and signs them off in pairs; ``signoff run --release`` judges each changed
       revision.
     - ``runs/r28_release_1_2.rst``

Review of the low-power layouts
===============================

The plan of the low-power layouts (specification, "Low-power layouts") was reviewed against the requirements and the
released layouts, by reading, before the breakdown run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - LP-1
     - The plan meant to raise the fanout limit of 8, which every SG13G2 library sets and sign-off's electrical
       check holds on every net, clocks included. The scan enable alone (5,362 flops and 69 gates) needs about 780
       buffers under it, and the plan's count of added cells was wrong (6,631, not about 5,300).
     - Serious
     - The limit stays. The data-net target leaves out the clock, scan-enable and reset trees, which are held to
       within 25% of the fewest buffers the limit allows; the designed trees build exactly that many.
     - ``runs/r29_power_breakdown.rst`` (count by cause); ``tree-sizes`` and sign-off's ``electrical`` on both
       low-power layouts
   * - LP-2
     - Nothing on the plan's list could save 10% of total power: the SRAMs' 23.7 mW is the function's own work, so
       a 10% cut of the total needs 22% of the logic's power.
     - Serious
     - The target is logic power (``power_mw`` less ``macro_power_mw``) at least 10% under metal revision 1's with
       the total no higher. The breakdown run came first and its budget set the goals at 18%.
     - ``runs/r29_power_breakdown.rst``; the power goals of the low-power configurations
   * - LP-3
     - Nothing checked "cycle for cycle as in metal revision 1": a clock gate opened from a registered enable can
       start every pass a cycle late, which the locked bench accepts and equivalence with the own RTL cannot see.
     - Serious
     - ``make lockstep`` plays every run of metal revision 1's bench into metal revision 1's RTL and the low-power
       RTL and compares every output in every cycle, in CI and in ``make signoff``. Since the three mends of weaknesses
       33 to 35, the low-power bench's run with their cases is left out of the comparison, as metal revision 1 fails
       it; metal revision 1's own run is compared in its place.
     - ``lockstep`` of both revisions; ``lockstep-fails`` with ``tests/lockstep/late_pass.patch`` (``irq`` a cycle
       late, while the bench passes)
   * - LP-4
     - CI could not stay near 20 minutes with two more full revisions and their mutation checks.
     - Medium
     - The low-power mutation checks run in ``make signoff``; CI prints each step's time.
     - The CI record of the landing
   * - LP-5
     - The low-power patch adds exactly the enables whose held-open mutants change only power, and the bench is
       locked.
     - Medium
     - ``tb/lp_checks.sv`` checks that each new gate pulses in exactly the cycles where its registers load, bound
       as the locked checks are. A power-only survivor of the draw is listed as the released ones are.
     - ``make bench-checks`` of both low-power revisions (12 of 12 runs each); 33 copies with one gate held open
       each fail it, 14 of which pass the bench alone

Known weaknesses
================

The routed base (run r10) was reviewed once more before the final drop. That review's findings are known weaknesses
1, 4, 5 and 7 below, the mutation survivors of weakness 3, the fixed outline, and the chip's TopMetal2 grid of the
integration notes, and run r11 re-closed the base on them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An early commit swaps the tap buffers at once. When the sequencer sees it in the cycle in which it launches a
       pass of the slot being abandoned, that pass starts in the next cycle, takes the newly committed buffer as its
       read buffer and runs with the next slot's taps.
     - Minor
     - Fixed in the slot sequencer (commit ``0a9ab70``), after the review of the routed base. No pass is launched
       in the cycle in which the sequencer accepts an abandoning commit, so the slot stops in the next cycle with
       no pass under way. Before the fix, the test's run (``commit_launch``, commit ``c1aa20b``) read user 0's
       word 3 with a delay of 556 half-chips, taken from the next slot's taps, instead of 254:
       ``BENCH ERROR cycle 78006: read 818: de316eee, expected 024d8fce under mask ffffffff``.
     - ``slot_edges``, third phase: slot 5's commit in the cycle in which slot 4 launches its first window 1
       pass, 20,002 cycles after slot 4's end, then every user's word 3 read back. A copy of the RTL without the
       fix fails it the same way
   * - 2
     - The two runs that start from a random state, ``abandon`` and ``resets``, failed in the first two ``clk``
       edges on a check of the interpolator and subtractor. In ``abandon`` both synchronizer flops started high, so
       the reset read high before it had ever been asserted. In ``resets`` the second stage started low, which the
       simulator does not take as a falling edge, so the flops behind stopped clock gates kept random values, and
       the first stage released the reset after one edge, before the fall that cleared them.
     - Minor
     - Fixed (commit ``54ccfc4``). Each unit's checks start at the first fall of its reset, which clears every flop
       on that reset whatever its clock. The synchronizer's second stage starts high in simulation, so a reset held
       at power-up always falls. Both are start values on flops that nothing reads, and the synthesized netlist is
       unchanged. The netlist has no start value, so a gate-level run from a random start can still begin with the
       reset low and no fall. No such run has been made.
     - ``abandon`` and ``resets``. A broken copy for each changed check (the ring grants, the clean and bank-owner
       enables, the pass and combine starts) fired that check after reset in ``abandon``, ``resets`` and
       ``workload``
   * - 3
     - The mutation check's default draw over all modules caught 26 of 30 mutants on the frozen RTL (``390118e``),
       exactly its bar, with survivor 0 set aside as power-only by a proof that took 8 to 9 s of its 14 s
       processor limit. On the RTL of ``7364f61`` that proof does not finish, and the draw catches 25 of 30 in
       three runs. The five survivors change nothing at the ports: the finger combiner's busy term and the
       regenerator's gate enable held on, which only cost power, ``clk`` inverted at one pilot-byte gate, so that
       byte loads half a cycle early, the ring arbiter's ``subtract_ring_read_valid`` without reset, which differs
       only in the first cycle of a reset, and ``slot_timed`` inverted at each accepted sample, which is right
       again at the end of every 5,120-sample slot.
     - Minor
     - Partly fixed (``runs/r12_mutants.rst``). ``tb/quinag_pic_checks.sv`` binds checks into the units: every
       gated clock rises with ``clk`` and only after an enabled cycle, the combiner, accumulator and regenerator
       gates open only while ``datapath_enable`` is high, the ring's read-valids follow a read grant by two
       cycles and are low in reset, and ``slot_timed`` changes only at a slot start. A broken copy of the RTL
       with each survivor fails them. They cannot count in the mutation check, whose design check refuses a
       bench that binds into the design and which simulates a flattened copy that no bind reaches. The draw
       misses its bar on the present RTL (weakness 14). Mutants run in CI, where the miss stands as open.
     - ``make bench-checks``, in CI. The mutation check: general draw 25 of 30 and control 19 of 20 on the RTL
       of ``7364f61``
   * - 4
     - A commit in exactly the cycle that completes a slot set the abandon flag while the slot finished. The
       sequencer then went idle, the committed slot was never processed, and the next commit abandoned it.
     - Minor
     - Fixed in the slot sequencer (commit ``e4702b7``). Such a commit now waits until the slot has finished and
       starts its own slot from there, and ``SLOT_CYCLES`` is taken in the completing cycle.
     - ``slot_edges``, first phase: slot 2's commit in the completing cycle of slot 1, which has no enabled
       user and therefore completes exactly 20,003 cycles after its end. Slot 2 must then clean its users from
       their frame starts, with no abandon. A copy of the RTL without the completing-cycle branch fails it
       (``ABANDON_COUNT`` reads 1). The completing cycle of a slot that cleans is not visible at the ports, and the
       testbench does not reach inside the design, so a commit there is not driven, although it takes the same
       branch of the sequencer
   * - 5
     - A decided field for a symbol that crosses the slot end may be presented in the last allowed cycle, 20,000
       cycles after the slot end, and must still reach the window 1 passes.
     - Minor
     - None needed in the design, since the first window 1 pass starts at least three cycles later. The RTL has
       more margin than that: a copy whose late-bit wait ends four cycles early still passes the run below, and
       one that ends five cycles early fails it.
     - ``slot_edges``, second phase: user 0's TPC for the symbol that crosses the end of slot 3, presented
       exactly 20,000 cycles after that end and inverted from what the record held, with every cleaned sample
       compared with the model
   * - 6
     - The routed base did not close. The router left about 10,900 violation markers, and about 9% of the die was
       over global-route capacity, with the centre channels short of vertical tracks.
     - Serious
     - Fixed. Most of the vertical traffic came from the scan chains, whose stitch order ran each chain up and down
       its strip from flop to flop. With chains stitched row by row (commit ``fc060d4``), global routing overflows
       by 4 tracks and the router closes without violations (``runs/r09_scan_order.rst``).
     - The whole sign-off of the routed base (``runs/r10_signoff.rst``): routing, antenna, DRC and LVS pass
   * - 7
     - The subtractor's ring write data reads ``word_buffer[write_buffer]``, a three-entry array with a two-bit
       index. From reset the index counts 0, 1, 2 and wraps, but a state loaded by scan or upset into 3 reads an
       unknown in the RTL. The equivalence check therefore treats every unknown of the RTL as a don't-care, so a
       netlist that differs from the RTL only on such a value passes it.
     - Minor
     - Fixed in the subtractor (commit ``2b96cc7``), after the review of the routed base. Both reads of the word
       buffers take an index of 3 as buffer 0, which adds 36 cells in synthesis where a fourth buffer would add 64
       flops.
       The counters still wrap from 2 to 0, and a write with index 3 lands nowhere, which gives no unknown. No
       other read in the RTL can leave its array from any register state: the other variable indices span a
       power-of-two array or select through a loop of compares (pilot table, decided records, slot bits).
     - The equivalence run, which no longer takes an unknown of the RTL as a don't-care (commit ``47bfcda``). It
       proves the placed base equal to the RTL (``make equiv`` at ``0a9ab70``, and in CI), and on the RTL before
       the fix, at ``390118e``, it ends without a proof (exit 2)
   * - 8
     - The floorplan sized the core from each netlist's cell area at 50%, so any change of the RTL moved the
       outline, which is frozen with the base and must be the same for the final drop.
     - Serious
     - Fixed (commit ``0e04877``). The die (2,628.48 x 1,324.26 um) is a setting of the floorplan, and the
       utilization of the netlist is measured and recorded. Rebuilt from the same netlist, the routed DEF was
       byte-identical to the one before. The final drop reads its outline from the base's final database.
     - The floorplan check, which holds the DEF and the settings to the frozen die (a DEF 0.48 um wider fails it),
       and sign-off's goal on ``die_area_um2``
   * - 9
     - Sign-off fed each rail over every TopMetal1 strap along its whole length, which shows little of the drop
       that the chip's grid will give.
     - Minor
     - Fixed (commit ``90a1f26``). The integration notes state the TopMetal2 grid that the block expects (horizontal
       straps, 10 um wide, 150 um pitch for each net), and sign-off feeds each rail only where those straps cross
       the TopMetal1 straps of its net (306 points on VDD, 280 on VSS). The drop stays near 0.07%, because the
       TopMetal1 straps are joined every 150 um and most of the drop lies in the Metal1 rails.
     - Sign-off's ``ir`` check with these sources, and ``make power-sources``, which fails when the configuration
       does not hold the crossings of the present layout
   * - 10
     - The record of the whole sign-off gave figures but no path, so a reader could not tell what limits each clock.
     - Minor
     - Fixed. The record of each whole sign-off lists the worst setup path of each mode and clock and the worst hold
       path at the fast corner, with what limits each.
     - ``runs/r11_signoff.rst``
   * - 11
     - On the base rebuilt with the fixes above, placement repair removed the buffer of ``scan_in[2]`` as of no use
       for timing, so that port met a flop with no buffer, which sign-off's electrical check fails.
     - Minor
     - Fixed (commit ``6d9174f``). The scan port buffers are marked do-not-touch when the chains are stitched.
     - Sign-off's ``electrical`` check (port buffers) on the re-closed base
   * - 12
     - The final drop's general mutation draw catches 25 of 30 against a bar of 26. Its five survivors are the
       base's, which change nothing at the ports, and the analysis that sets the busy-term mutant aside in the base
       does not finish on the final drop's larger combiner.
     - Minor
     - Open, listed in ``signoff/pending``. The unit checks that catch the survivors cannot be bound in the
       sign-off's bench or its mutation copy.
     - ``make REVISION=edch bench-checks`` (in CI), and the whole sign-off of the final drop
       (``runs/r15_edch_signoff.rst``)
   * - 13
     - Two base bench runs, ``decided`` and ``core_reset``, expect a code 3 decided field to be ignored and
       ``0x124`` to answer SLVERR, which the final drop changes by its specification, so they cannot run unchanged
       on it.
     - Minor
     - The final drop runs the same stimulus as ``edch_decided`` and ``edch_core_reset``, with the final drop's
       expected reads, and the base keeps the original runs.
     - ``tests/README.rst`` and ``runs/r13_edch_bench.rst``
   * - 14
     - The base's general mutation draw catches 25 of 30 against a bar of 26 whenever the sign-off command's
       analysis of the combiner's power-only busy-term mutant runs out of its fixed CPU limit, which it did in CI
       and in every run since r11. The five survivors change nothing at the ports.
     - Minor
     - Open in ``signoff/pending`` with a ``tool:`` reason. The bound unit checks catch each survivor in
       ``make bench-checks``, which CI runs.
     - ``runs/r16_mutants_ci.rst``, ``runs/r12_mutants.rst``
   * - 15
     - The floorplan check's scan rule read the chains from the DEF and did not trace through inverters, so it
       failed on the routed DEFs of both revisions, where timing repair put inverter pairs into some chains. It ran
       on the placed DEF only.
     - Minor
     - Fixed. The scan rule follows each hop from one flop's ``Q`` to the next flop's ``SCD`` through buffers and
       inverters, and fails a hop with an odd number of inverters, naming the chain and both flops. Sign-off runs
       the check on the final DEF of each revision, with every rule but utilization (which holds the placed
       netlist) and with each chain held to the stitching table flop for flop.
     - ``make check-floorplan-final`` and ``make check-floorplan-scan-fails`` in the sign-off of both revisions.
       The latter breaks chain 5 in copies of the final DEF, once by moving a flop's scan input onto the net of
       the flop before it and once by turning a buffer on a hop into an inverter. ``make scanshift`` as before
   * - 16
     - The specification has every functional input go straight to a flop near its pin, but repair placed some
       input buffers far inside the block (``rx_valid``'s about 745 um from the west edge), which lengthens the
       port nets and brought antenna diodes onto them.
     - Minor
     - Fixed for release 1.1 (RR-1): the port registers are fixed at their pins.
     - The floorplan check's port register rule
   * - 17
     - No final drop case regenerates the E-DPCCH in a pass whose first chip lies in the slot before its base slot
       while the DPCCH bits of the two slots differ, so a fault that takes the wrong slot's DPCCH bits for the
       half-symbol signs passes the bench. Found as survivor 31 of the final drop's mutation draw, which is drawn
       only when the busy-term mutant is set aside.
     - Moderate
     - Fixed for release 1.1 (RR-7). The case ``edch_delays`` (commit ``160b038``) catches a copy whose every
       half-symbol takes the wrong slot but not mutant 31, which changes the sign of half-symbols 8 and 9 of the
       first slot only. The case ``edch_far_delays`` (commit ``2a947a9``) starts passes early enough in that slot
       and fails with the mutant on.
     - ``runs/r19_edch_survivor31.rst``, ``runs/r20_edch_survivor31_case.rst``
   * - 18
     - Metal revision 1's cases accept either outcome, word by word, for a ``CONTROL`` write 4 to 18 cycles before
       a commit, so a slot that leaves some words cleaned and others as received would pass them.
     - Minor
     - Open. The specification allows either outcome per commit, not per word.
     - Case ``mr1_cancel``
   * - 19
     - No case covers the E-DCH valid flags and records in a cancelled slot, an ignored commit (which samples
       nothing) or a commit for a slot that was not processed (which samples the bit). The RTL samples the bit only
       on an accepted commit, beside the enable bits, and the flags follow the passes, not the cleaning.
     - Minor
     - Open; covered by reading the patch only.
     - ``eco/mr1/rtl.patch``
   * - 20
     - With metal revision 1's cases the final drop's bench runs take 34.6 to 38.8 s of the 40 s that the design
       file allows, the longer under a machine load of about 11.
     - Minor
     - Open. The released final drop's runs take about 31.5 s.
     - Both changed revisions' ``bench`` in the sign-off
   * - 21
     - Metal revision 1's mutation draw holds no mutant of the change, only the released revisions' survivors, so
       it says nothing about the new cases.
     - Minor
     - Open. The new cases fail on the released RTL, on a copy that ignores the bit and on one that decides it at
       ``DRAIN``.
     - ``tests/README.rst``, Metal revision 1
   * - 22
     - The change's decode loads the register file's address bits, and the final drop's read path from
       ``access_address[3]`` to ``core_read_data[31]`` lost 133 ps (+0.954 ns against +1.087 ns).
     - Minor
     - The new loads go on buffered copies where one has room; the rest is left, the path meets timing.
     - ``runs/r27_metal_revision_1.rst``
   * - 23
     - In the final drop's change one branch joins its net's old wiring twice, which leaves a loop of one net that
       the router's check does not count.
     - Minor
     - Open.
     - ``check_wiring`` in ``flow/mr1_final.tcl`` (1 fault, a loop)
   * - 24
     - The change reads one net of each released netlist by its synthesized name (the read term of ``PARAMETERS``
       in ``s_axi_rdata``), which another synthesis of the same RTL would name otherwise.
     - Minor
     - The name is in ``eco/mr1/nets_*.tcl`` with what it is, and the equivalence check proves the change.
     - ``equiv`` of both changed revisions
   * - 25
     - The final drop's low-power layout of run r30 met setup at sign-off by 0.103 ns (the regenerator's
       ``chip_index`` to ``save_y``), where the flow read about 0.6 ns more. Single-drive gates that repair keeps
       drive long wires there, and sign-off scales wire capacitance by 1.12.
     - Minor
     - Setup repair on the extracted routes keeps 0.8 ns in hand. The layout of run r31 meets setup by 1.649 ns, so
       the margin depends on the placement more than on the settings.
     - ``runs/r30_low_power_layouts.rst``, ``runs/r31_low_power_rerun.rst``
   * - 26
     - Both low-power layouts add more buffers and inverters on data nets than their targets allow: 2,974 against
       2,229 (base) and 2,692 against 2,312 (final drop) in run r31. The count follows the placement: renaming 256
       register bits, with the same synthesized cells, moved the base's from 2,134 (r30, within the target) to
       2,560, and cutting seven reset leaves to 2,974. Most of it is repair splitting the loads of the combiner's
       multiplexer nets (about 1,300 buffers) and hold repair on the routed layout.
     - Minor
     - Open (``signoff/pending``, ``lp-data-buffers`` and ``edch_lp-data-buffers``).
     - ``data-buffers`` of both low-power layouts; ``runs/r31_low_power_rerun.rst``
   * - 27
     - Two reset pins of the final drop's low-power layout of run r30, port registers at the north edge that shared
       a leaf of the core reset tree across about 1 mm, saw 0.409 ns of slew against the target of 0.3 ns.
     - Minor
     - Fixed in run r31: a reset leaf wider than 600 um is cut in two. The worst reset pin is 0.246 ns (final drop)
       and 0.229 ns (base).
     - ``reset-slews`` of both low-power layouts
   * - 28
     - The low-power patch leaves the final drop's ``edch_valid`` (32 bits) and the tap, sample and decided-bit port
       registers, which load every cycle of the bench, on the free-running clock, and about 3,000 gates into and ahead
       of the SRAM inputs are kept from later repair.
     - Minor
     - Left: one patch serves both revisions, and gating a port register takes its enable from an input pin.
     - ``eco/lp/README.rst``
   * - 29
     - The final drop's low-power bench takes 42 to 45 s of simulation, over the 40 s of the other design files.
     - Minor
     - Its design file allows 60 s.
     - ``bench`` of ``edch_lp`` in the sign-off
   * - 30
     - The lockstep comparison holds ``scan_en`` low as the bench does, so it compares the scan outputs only in
       functional mode, and it compares the first unknown cycles after power-up exactly.
     - Minor
     - The scan shift bench checks every chain of both low-power layouts.
     - ``lockstep``, ``scanshift``
   * - 31
     - CI's mutation step for the base and the final drop passes on either side of the verdict that changes with the
       processor's speed: a draw that catches 26 of 30 without the revision's row, or one that misses under it. A
       draw that falls further also passes under the row.
     - Minor
     - ``scripts/mutation_step.py`` stops at any failure other than the row's side of the verdict, and each run
       prints its count. The whole sign-offs record the draw as it falls.
     - ``runs/r31_low_power_rerun.rst`` (a stale row on another check stops the step)
   * - 32
     - The base's low-power layout of run r31 meets hold at the fast corner by 0.020 ns, on the port path from
       ``dec_slot[1]`` into its port register, where r30's met by 0.065 ns.
     - Minor
     - Left: the path meets its bar with the clock uncertainty of 0.05 ns.
     - Sign-off's ``slack`` of ``lp``
   * - 33
     - A ``USER_ENABLE`` write that disabled a user cleared its state-valid bit at once, while the slot already
       committed still ran the user's passes: window 1 of that slot was left without the user's DPCCH removed,
       and ``USER_VALID`` showed the bit clear before any commit had sampled the disable.
     - Major
     - Mended in the low-power RTL only (``eco/lp/rtl_mends.patch``, commit ``543ae1c``): the commit that samples
       the enable as 0 clears the bit. Release 1.1's and metal revision 1's layouts keep the fault (integration
       notes, "Low-power layouts").
     - ``lp_disable``, which metal revision 1's RTL and the low-power RTL without the mend fail
       (``make mends-fails``)
   * - 34
     - A commit before the first slot end after a reset, which the block ignores, set ``TIMING``, so a core reset
       alone under a running estimator normally raised a false ``TIMING``.
     - Minor
     - Mended in the low-power RTL only, as 33: the event needs a slot end seen since the reset.
     - ``lp_first_commit``, as 33
   * - 35
     - An AXI reset alone of two or three edges that cut a user-table access held at the table port for 9 or more
       ``clk`` cycles let the slave start the next access while the core still finished the cut one: the next
       access got the cut access's answer, and a write was lost, with an OKAY response.
     - Major
     - Mended in the low-power RTL only, as 33: the slave waits for ``core_busy`` and ``core_acknowledge`` low.
       The first access after such a reset may take up to three ``axi_clk`` cycles longer.
     - ``lp_axi_cut``, as 33. It places the cut in exact cycles, and only its rounds with the commit 3 cycles
       before the edge that takes the cut read reach the fault on the unmended RTL; a change of the table port's
       priorities or of the pass start could move the fault away from the case without notice
   * - 36
     - The low-power layouts' mutation checks have no row in ``signoff/pending`` since run r33, whose draws caught 26
       of 30 in both and failed both rows as stale (run r32: 26 and 25). A run in which the sign-off command's
       analysis of the busy-term mutant runs out of its fixed CPU limit catches 25 and fails the whole sign-off.
     - Minor
     - Left: the five survivors change nothing at the ports, and ``make bench-checks`` catches each of them. The
       draw of each whole sign-off is recorded as it falls.
     - ``runs/r25_mutation_analysis.rst``, ``runs/r33_release_1_4.rst``

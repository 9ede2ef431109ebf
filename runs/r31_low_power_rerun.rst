==========================================================
r31: the low-power layouts again, and release 1.3's run
==========================================================

Run r30 left both low-power layouts short of their sign-off on the RTL check, and the final drop's layout short of
its reset slew target. This run mended both, built the six layouts again from a clean checkout of ``1fbfbdd`` with
``make signoff``, and signed off metal revision 1's pair and the low-power pair whole. It also changed how CI runs
the released revisions' mutation checks, after CI on ``164d410`` was refused for that alone.

What changed
============

**RTL check.** The low-power patch writes ``u_output_streamer.word_buffer`` and ``u_ring_arbiter.pin_data`` under
a gated clock per index. Declared as unpacked arrays, the check's reader gathered each into one memory with two write
clocks and stopped (``$mem_v2``). The patch now declares both as ``logic [1:0][63:0]``. The RTL check passes on both
revisions (``--only rtl``, 307 and 482 s), and the bench, bound checks, lockstep comparison and its failing copy,
and equivalence pass on the new sources. Synthesis gives the same 30,227 cells of the same kinds as before, with 256
register bits named differently (``word_buffer[0][5]`` became ``word_buffer[5]``).

**Reset leaves.** The final drop's worst reset pins (0.409 ns at the slow corner in r30) were two port registers at
the north edge that shared a leaf 1,004 um wide with six registers inside the die. Leaves up to about 600 um stayed
under 0.26 ns. ``flow/lp_trees.tcl`` now cuts a leaf cluster wider than ``tree_leaf_span`` (600 um) in two while
each half keeps two loads or more, before the next level is clustered. The core reset trees grew from 188 to 195
buffers (base) and from 194 to 201 (final drop), 1.04 of the fewest. Run r30's attempt that cut every leaf to 300 um
mended the pins too but left a root over its capacitance limit; this one cuts only the few wide leaves, so the upper
levels keep their shape.

**CI's mutation step.** The released revisions' mutation verdict changes with the processor's speed (run r25).
CI on ``164d410`` found the base's draw at 25 of 30 with no row, and failed the final drop's step in all four
attempts under its row, which the check fails as stale whenever the draw reaches 26 (the printed part of CI's log
does not show that step's lines, and the run took 709 s longer than the one before). ``scripts/mutation_step.py`` now runs the check with the revision's row, and
after a run that failed on the stale row alone, runs it again without the row, and back after a miss, up to four
runs. Any other failure ends the step. Both rows stand again. Seen here on the base::

    mutation step: attempt 1 of 4, with the row quinag_pic:mutants:all
    FAIL  mutants      2 of 3 items passed, 191 s
            fail pending/all: nothing fails under the pending row quinag_pic:mutants:all: remove the row
    mutation step: the draw passed and the row failed as stale, so run again without it
    mutation step: attempt 2 of 4, without the row quinag_pic:mutants:all
    mutation step: PARTIAL without the row, at attempt 2

With a copy of ``signoff/pending`` that held a stale row on the design check as well, the step stopped at its first
run: ``failed for a lasting cause: {'design': ['pending/files'], 'mutants': ['pending/all']}``.

Figures at the routed layout
============================

``signoff run --only slack,electrical,clocks,frozen,power,goals,ir`` on the layouts of ``1fbfbdd`` (working tree,
8 threads; the clean checkout's final DEFs are the same bytes), against r30's whole sign-offs:

=============================== ============ ============ ============ ============
Figure                          lp r30       lp r31       edch_lp r30  edch_lp r31
=============================== ============ ============ ============ ============
Core clock setup, slow corner   +1.480 ns    +1.712 ns    +0.103 ns    +1.649 ns
Hold, fast corner               +0.065 ns    +0.020 ns    +0.034 ns    +0.072 ns
Power, total                    39.18 mW     39.61 mW     41.09 mW     40.87 mW
Logic power (goal)              15.48 mW     15.91 mW     17.38 mW     17.16 mW
                                             (16.5)                    (17.6)
Worst reset pin slew (0.3 ns)   0.228 ns     0.229 ns     0.409 ns     0.246 ns
Data-net buffers (target)       2,134        2,974        2,700        2,692
                                (2,229)                   (2,312)
=============================== ============ ============ ============ ============

The base's hold is now limited by ``dec_slot[1]`` into ``u_decided_writer.slot_q[1]``, a port register whose leaf
clock runs 0.16 ns later than the clock that launches the port in the sign-off's model, with the input's delay
cell in the path::

    0.8084   data required time
   -0.8289   data arrival time
    0.0204   slack (MET)

The data-net count
==================

The base's layout missed its data-net target, which r30 met (2,974 against at most 2,229). To find the cause, a
separate worktree built the base's low-power layout from the packed RTL with r30's trees (``tree_leaf_span`` not
yet set), with the same synthesized cells:

=================================== ============ ============== ==============
Cause (``scripts/added_cells.py``)  r30          packed RTL     packed RTL and
                                                                reset leaves
=================================== ============ ============== ==============
Fanout                              n/a          1,133          1,336
Hold                                n/a          479            685
Setup                               n/a          405            408
Slew and capacitance                n/a          543            545
Data-net buffers                    2,134        2,560          2,974
=================================== ============ ============== ==============

So renaming 256 register bits alone moved the count by 426, and cutting seven reset leaves moved it by 414 more.
Repair at detailed placement inserted 1,534 buffers in 1,372 nets, while it found 274 slew, 77 fanout and 237
capacitance violations::

    [INFO RSZ-0034] Found 274 slew violations.
    [INFO RSZ-0035] Found 77 fanout violations.
    [INFO RSZ-0036] Found 237 capacitance violations.
    [INFO RSZ-0038] Inserted 1534 buffers in 1372 nets.

The buffers under its fanout prefix (1,058 at detailed placement, 266 after global routing) sit on nets of two to
eight loads and drive four to six ``a22oi`` inputs each, most of them in the combiner's history multiplexers (268
under ``history_i`` and ``history_q`` alone) and the regenerator, whose loads spread across the combiner, so repair
splits them. Which nets need it follows the placement, and the placement follows the netlist's names and the trees. Hold repair on the routed layout moves with it (479 to 685). The target
stays missed for the base (``lp-data-buffers``) and the final drop (``edch_lp-data-buffers``), each listed with its
best figure and cause.

Whole sign-offs
===============

``make signoff`` ran on a clean checkout of ``1fbfbdd`` beside the lock from 02:31 to 05:39 and ended with exit
status 0. It built the six layouts, found the four released final DEFs equal to release
1.2's, signed off metal revision 1's pair and then the low-power pair side by side with ``--record``, and ran the
project's own checks of the four. The low-power final DEFs equal those of the working tree above (``18b0dafc...``
and ``562fffb0...``), and their GDS files differ only in their dates. During metal revision 1's pair a release-bar
run of ``lp`` ran beside it from the working tree, and one of ``edch_lp`` was stopped when the three runs left 5 GB
of memory free.

=============================== ============ ============ ============ ============
Figure                          mr1          edch_mr1     lp           edch_lp
=============================== ============ ============ ============ ============
Core clock setup, slow corner   +1.744 ns    +0.954 ns    +1.712 ns    +1.649 ns
AXI4-Lite clock setup           +7.561 ns    +7.032 ns    +7.482 ns    +7.157 ns
Hold, fast corner               +0.061 ns    +0.063 ns    +0.020 ns    +0.072 ns
Scan shift setup                +10.790 ns   +10.750 ns   +15.422 ns   +15.441 ns
Port skew                       0.095 ns     0.033 ns     0.106 ns     0.113 ns
Clock slew                      58.8 ps      58.1 ps      63.0 ps      58.3 ps
Static IR drop                  0.136%       0.119%       0.128%       0.105%
Power, total                    43.86 mW     45.25 mW     39.61 mW     40.87 mW
Logic power (goal)              20.15 mW     21.52 mW     15.91 mW     17.16 mW
                                                          (16.5)       (17.6)
Clock, flops, logic (mW)        6.36, 11.75, 6.53, 12.88, 4.17, 9.38,  4.45, 10.26,
                                2.04         2.11         2.36         2.45
Placed cells, cell area (um2)   37,938,      42,032,      37,327,      41,136,
                                640,044      698,798      642,328      699,379
Coverage, lines and branches    98.5, 97.3%  98.6, 97.3%  98.5, 97.1%  98.6, 97.1%
Mutation draw (26 of 30)        26           26           25           25
Verdict                         OPEN: TM2.c  OPEN: TM2.c  OPEN:        OPEN:
                                                          mutants,     mutants,
                                                          TM2.c        TM2.c
=============================== ============ ============ ============ ============

Every other check passed in all four, 29 (metal revision 1) and 28 (low-power) of them, the RTL check included.
Both low-power draws caught 25 of 30 with the control draw at 19 of 20. Their survivors are the released
revisions' five (run r30); ``u_user_table_arbiter.read_issued`` without reset was not drawn this time. Both metal
revision 1 draws caught 26 of 30, since the analysis that sets the busy-term mutant aside finished.

The project's own checks passed for all four: the floorplan check on the placed and final DEFs with its failing
copies, the four-state run, the scan shift bench through the eight chains (880, 938, 879 and 937 shifts) and its
failing copy, the feed points, the frozen comparison of macros and supply wiring with the base's and its failing
copy, the mask lists of metal revision 1 with their failing copies, and for the low-power layouts the lockstep
comparison (12 of 12 runs each), its failing copy (``irq`` differs at cycle 56,851 of ``saturation``), the tree
sizes (scan enable 1.01, core reset 1.04 and AXI reset 1.00 of the fewest in both) and the reset slews (worst pin
0.229 and 0.246 ns on the sign-off's parasitics, no string of single buffers). The data-net counts (2,974 and
2,692) are open, as ``signoff/pending`` lists.

Worst setup paths at the slow corner are now the ring SRAMs' read data into the pin registers, whose gated clocks
open in the cycle after a read::

  lp       +1.712  u_ring_arbiter.g_memory[1].u_ring_sram.u_macro -> u_ring_arbiter.pin_data[107]
  edch_lp  +1.649  u_ring_arbiter.g_memory[0].u_ring_sram.u_macro -> u_ring_arbiter.pin_data[16]

Release-bar runs and views
--------------------------

After the recorded runs, ``signoff run --release`` of both low-power layouts ran side by side on the same checkout
(05:21 to 06:30, beside CI's run below). Both end SIGNOFF FAIL with 29 checks passed, the record check included,
since ``runs/signoff.csv`` now holds this run's figures::

    SIGNOFF FAIL quinag_pic_lp (not signed off): 29 passed; failed: mutants, drc; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL quinag_pic_edch_lp (not signed off): 29 passed; failed: mutants, drc; not applicable: rebuilt, levels, faults

DRC fails on TM2.c in both. The base's draw caught 26 of 30 in this run, where the recorded run caught 25, so its
row failed as stale; the final drop's caught 25. ``make views`` then built the views of all six layouts from the
same build and passed its checks: every abstract against its GDS pins with no difference, the Liberty views within
0.0021 ns of the block's own timing at every corner, the pin order of each low-power layout equal to the base's, and
the failing copies of the pin order, view and abstract checks.

CI
==

``.ci/run`` on a clean clone of ``1fbfbdd`` with an empty HOME passed all 31 steps, beside the two release-bar
sign-offs, in 1,950 s of steps. Both released revisions' mutation steps ended at their first run, open under their
rows (25 of 30): base 271 s, final drop 366 s. The other long steps were the bound-check runs (105 and 187 s), the
final drop's placement (101 s) and the lockstep comparisons (127 and 198 s).

Not done
========

- No further attempt at the data-net count. A designed buffering of the combiner's multiplexer nets, or keeping
  those registers and gates near their loads at placement, would attack the cause, and both need a run of their own.
- The base's hold slack at the fast corner fell from +0.065 to +0.020 ns on a port path; it meets its bar.

Pictures: ``doc/images/layout_lp.png`` and ``doc/images/layout_edch_lp.png``.

===================================================
r24: release 1.1 judged again from a clean checkout
===================================================

Run r23 left two things unjudged: the final drop's GDS with the fill of ``50a7147``, and a whole sign-off of either
revision on the commit that names the release's results. This run repeats release 1.1's build and sign-off on a clean
clone of ``8f7a0da``, beside the locked limits, with ``build/`` linked to a new, empty folder on the cache disk.
``8f7a0da`` differs from the release commit ``e5ba17c`` only in the README, two run records and ``runs/signoff.csv``,
so design, flow, constraints and sign-off inputs are those of release 1.1.

1. ``make signoff`` synthesized both revisions, laid them out to GDS, ran the two whole sign-offs side by side with
   ``--record`` (``-j 8`` each) and then the project's own checks of each. It exited 0 after 89 minutes.
2. Once it had ended, ``signoff run --release`` of each configuration, side by side, each with its own ``--out``,
   beside a CI run (``.ci/run`` on a clean clone of ``a458432``, which adds this record, empty HOME, ``CI=true``).

The final DEFs are byte for byte those of r23 (SHA-256 ``0a2e3c1e...`` base, ``e0740577...`` final drop). The GDS
files differ from r23's only by the fill of ``50a7147``.

Results
=======

========================== ============================================ ============================================
Run                        Base                                         Final drop
========================== ============================================ ============================================
Recorded whole sign-off    SIGNOFF OPEN, 27 passed; open ``mutants``    SIGNOFF OPEN, 28 passed; open ``mutants``
                           (25 of 30) and ``drc`` (TM2.c), both as      (25 of 30) and ``drc`` (TM2.c), both as
                           ``signoff/pending`` lists them               ``signoff/pending`` lists them
Own checks                 floorplan 10 of 10 on the placed DEF and 9   the same, 208 ports, farthest port cell
                           of 9 on the final DEF (200 ports, farthest   111.2 um; scan shift 937 shifts; macros and
                           port cell 109.0 um, 316 spares); broken      supply wiring equal to the base's (VDD 20,205
                           chains (skip, invert) and the moved          and VSS 20,047 wires and vias) and the moved
                           ``rx_valid`` register rejected; four-state   macro rejected
                           8 of 8; scan shift 8 chains in 879 shifts
                           and the broken chain found; feed points
                           (VDD 306, VSS 280)
``signoff run --release``  SIGNOFF FAIL, 28 passed; failed mutants      SIGNOFF FAIL, 29 passed; failed mutants
                           (25 of 30) and drc (TM2.c); record 17 of     (25 of 30) and drc (TM2.c); record 17 of
                           17 figures; 68 minutes                       17 figures; 69 minutes
``make signoff`` exit      0
========================== ============================================ ============================================

The recorded runs wrote the same figures to ``runs/signoff.csv`` as r23 had, so the file is unchanged.

DRC on the refilled GDS
=======================

Both revisions' drc (main deck, the kit's extra rules and the density rules, 72 and 75 minutes) pass every rule
but TM2.c, which ``signoff/pending`` lists::

    fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1314.24, 663.39) in quinag_pic
    note: black boxes, not checked inside: RM_IHPSG13_1P_2048x64_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, ...

So the filler space markers of r23 (127 in the base, 108 in the final drop) are gone in both revisions, and the
final drop's refilled GDS is now judged.

Figures
=======

From the recorded whole sign-offs. They equal r23's, since the layouts are the same.

==================================== ===================== =====================
Figure                               Base                  Final drop
==================================== ===================== =====================
Setup slack, slow, ``clk``           +1.733 ns             +1.087 ns
Setup slack, slow, ``axi_clk``       +8.220 ns             +8.044 ns
Hold slack, fast                     +0.061 ns             +0.063 ns
Setup slack, shift, slow             +10.792 ns            +10.751 ns
Port skew                            0.095 ns              0.033 ns
Clock slew                           51.6 ps               51.5 ps
Cells placed, with spares            37,938                42,032
Cell area, with spares               640,044 um2           698,798 um2
Power, workload, typical             43.8 mW               45.2 mW
Static IR drop                       0.136%                0.119%
Slot cycles, workload and worst      48,109 and 53,228     48,109 and 53,228
Latency                              10,240 samples        10,240 samples
Coverage, lines and branches         98.2%, 97.0%          98.3%, 97.0%
Mutants, general and control         25 of 30, 19 of 20    25 of 30, 19 of 20
Router markers, DRC markers          0, 1 (TM2.c)          0, 1 (TM2.c)
==================================== ===================== =====================

At the release bars nothing may be open, so both release runs fail on the two items that ``signoff/pending`` lists,
and on nothing else. The final drop's record check now passes too: in r23 it had read release 1.0's row.

CI
==

The CI run on ``a458432`` passed 17 of 17 steps; both mutation steps were open at 25 of 30. Beside the two release
runs it took 21 minutes (the mutation checks 314 and 317 s, the bench runs with the unit checks 114 and
197 s).

The mutation rows
=================

In both recorded runs the command's analysis of the combiner's busy-term mutant stopped at its CPU limit, so both
draws caught 25 of 30 and both rows in ``signoff/pending`` stand as the latest whole sign-off found them. Before this
run, CI on ``8f7a0da`` had caught 26 of 30 in the base (the analysis finished), so its mutation step failed on the
base's row, which nothing failed under; the final drop's step was open at 25 of 30.

Sign-off 1.6d was also asked again whether patience raises the limit of that analysis. Three runs of
``signoff run signoff/quinag_pic.toml --only mutants -j 8`` on ``8f7a0da`` in a scratch clone, with patience set to
6 in its copy of the configuration, all caught 25 of 30. At patience 6 the command lines still read
``prlimit --cpu=20`` for the proofs and ``prlimit --cpu=14`` for the analysis, as at patience 3, and the analysis of
survivor 0 stopped at frame 11 of its search after 9.5 s (second run) and 9.6 s (third run) of it; in the base's
recorded run above, at patience 3, it stopped at frame 11 after 9.5 s as well. The rows therefore keep their ``tool:``
reason.

Not run: timing with the fill's coupling, and an antenna deck stricter than the kit's.

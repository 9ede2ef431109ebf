======================================================
r28: release 1.2, four revisions from a clean checkout
======================================================

``make signoff`` ran on a clean clone of ``fd370f2`` beside the locked limits, with ``build/`` linked to an empty
folder on the cache disk. It synthesized the released pair and laid both out to GDS, made metal revision 1 of each
on those databases, ran the released pair's whole sign-offs side by side with ``--record`` (``-j 8`` each), then the
changed pair's, then the project's own checks of all four. It took 200 minutes and exited non-zero, because the
changed pair's sign-offs failed on their mutation rows (below). ``make views`` then built and checked all four
revisions' views from the same build (6 minutes, on ``d7656a4``, which adds only the views' comparison with the
release and documents), and ``signoff run --release`` judged each changed revision.

The released final DEFs are byte for byte those of r24 (SHA-256 ``0a2e3c1e...`` base, ``e0740577...`` final drop),
and the changed ones equal those of the working build that r27 judged (``d0ffd22f...``, ``8647411d...``).

Results
=======

=========================== ====================== ====================== ====================== ======================
Run                         Base                   Final drop             Base, metal rev. 1     Final drop, metal
                                                                                                 rev. 1
=========================== ====================== ====================== ====================== ======================
Recorded whole sign-off     OPEN, 27 passed:       OPEN, 28 passed:       FAIL, 28 passed:       FAIL, 28 passed:
                            mutants 25 of 30,      mutants 25 of 30,      mutants (26 of 30, the mutants (26 of 30, the
                            TM2.c                  TM2.c                  row stale), TM2.c open row stale), TM2.c open
Own checks                  all pass               all pass               all pass               all pass
Mask list                   n/a                    n/a                    Via1, Metal2, Via2,    Via1, Metal2, Via2,
                                                                          Metal3                 Metal3
Views                       built, checked         built, checked         abstract and pins      abstract and pins
                                                                          equal release 1.1's    equal release 1.1's
``signoff run --release``   not run                not run                FAIL, 29 passed:       FAIL, 29 passed:
                                                                          mutants (26 of 30, the mutants 25 of 30,
                                                                          row stale), TM2.c      TM2.c
=========================== ====================== ====================== ====================== ======================

The own checks of the changed revisions are the floorplan check on the final DEF with the used spares and the new
chain order, and its failing copies (a used spare left off the list, the chains without the two flops, chain 5
broken twice, the ``rx_valid`` register moved), the four-state run, the scan shift through every chain (880 and 938
shifts) and a broken chain found, the feed points, for the final drop the comparison of macros and grid with the
base, and the mask list with a copy that has one cell moved, which it rejects.

The mutation rows
=================

The changed revisions' rows in ``signoff/pending`` were written from their first check runs, where the base's draw
set the busy-term mutant aside (26 of 30) and the final drop's did not (25 of 30). In both recorded runs the
command's analysis finished within its CPU limit, the draw caught 26 of 30, and both rows failed as stale. The rows
are removed (``516d5a9``), as the recorded runs found them. The release runs then went either way: the base's
caught 26 of 30 again, and the final drop's 25 of 30. Both release runs passed ``record`` (17 of 17 figures within
2%) and every check but the mutation draw and TM2.c, and the kit's extra rules are not run in a release of over
10,000 cells. As for the released revisions (r25), the verdict turns
on the processor's speed in the run, since the analysis runs under ``prlimit --cpu=14`` whatever the patience.

Timing beside release 1.1
=========================

============================ ============ ============ ============ ============
Figure                       Base 1.1     Base mr1     Final 1.1    Final mr1
============================ ============ ============ ============ ============
Setup ``clk``, slow (ns)     +1.733       +1.744       +1.087       +0.954
Setup ``axi_clk`` (ns)       +8.220       +7.561       +8.044       +7.032
Hold, fast (ns)              +0.061       +0.061       +0.063       +0.063
Shift setup (ns)             +10.792      +10.790      +10.751      +10.750
Clock slew (ps)              51.6         58.8         51.5         58.1
Power (mW), IR drop          43.8, 0.136% 43.9, 0.136% 45.2, 0.119% 45.3, 0.119%
============================ ============ ============ ============ ============

``axi_clk`` loses most on ``core_in_reset`` to ``s_axi_rdata[13]``, the new ``PARAMETERS`` bit's path (0.9 ns), and
the final drop's ``clk`` path is its register-file read decode, which lost 133 ps to the loads of the new decode
(``doc/design_review.rst``, weakness 22).

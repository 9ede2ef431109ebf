=========================================
r23: release 1.1 from a clean checkout
=========================================

Release 1.1 was built and judged in a clean clone of ``dce37bf`` beside the locked limits, with ``build/`` linked to a
new, empty folder on the cache disk. ``make signoff`` synthesized both revisions, laid them out to GDS from committed
files (the port registers fixed at their pins, the spare cells, the fill), then ran the two whole sign-offs side by
side with ``--record``, and the project's own checks of each. The checkout was fast-forwarded to ``a46c427`` while
they ran, which restores the final drop's mutation row and changes no other file.

1. The base's recorded run finished: SIGNOFF FAIL, 27 passed, failed ``drc`` (the fill's space, below), open
   ``mutants``. It wrote the base's 15 figures to ``runs/signoff.csv``.
2. The final drop's recorded run was killed by the kernel for want of memory after 59 minutes, once its mutation
   check had finished (25 of 30 caught), because two release runs had been started beside the two recorded runs
   (four sign-offs, about 47 GB). It was started again with ``--record``. That run gave SIGNOFF FAIL, 29 passed, failed drc only: TM2.c
   (open) and 108 filler space markers (M2Fil.b 75, M3Fil.b 26, M4Fil.b 7) of the fill before ``50a7147``. Its
   mutation check caught 26 of 30 (the busy-term mutant set aside and mutant 31 caught by ``edch_far_delays``); the
   checkout had no final drop row in ``signoff/pending`` when it started, so the check passed rather than leaving a
   row stale. It wrote the final drop's figures to ``runs/signoff.csv``.
3. ``signoff run --release`` of each configuration, in the same checkout, with ``--out build/release/NAME``. They
   started 68 minutes into ``make signoff``, before the recorded runs had written ``runs/signoff.csv``; the record
   check, which runs last, read the file as the recorded runs had left it by then (the base's, 17 of 17 figures within 2%; the final drop's still held release 1.0's row, and its record check failed
   on setup slack, 1.087 ns against 1.724 ns).
4. ``make views`` in the same checkout once the layouts stood.

The layouts are byte for byte those of the working builds from which the flow was closed (the base's final DEF
``0a2e3c1e``), since every stage runs at a fixed thread count.

Results
=======

========================== ============================================ ============================================
Run                        Base                                         Final drop
========================== ============================================ ============================================
Recorded whole sign-off    SIGNOFF FAIL, 27 passed, failed drc, open    SIGNOFF FAIL, 29 passed, failed drc (2 above)
                           mutants (25 of 30); 92 minutes beside the
                           other runs
Own checks                 floorplan 10 of 10 on the placed DEF and 9   the same, 208 ports, farthest cell 111.2 um,
                           of 9 on the final DEF (200 ports, farthest   56.2% with spares; scan shift 937 shifts;
                           port cell 109.0 um, 316 spares), the broken  the frozen macros and supply wiring equal to
                           chain (fork and inverter) and the moved      the base's and the moved macro rejected
                           ``rx_valid`` register rejected, four-state
                           8 of 8, scan shift 8 chains in 879 shifts
                           and the broken chain found, feed points
                           (VDD 306, VSS 280)
``signoff run --release``  SIGNOFF FAIL, 28 passed, failed: mutants     SIGNOFF FAIL, 28 passed, failed: mutants (25
                           (26 of 30, so the row was stale) and drc     of 30), drc (TM2.c) and record (above)
                           (TM2.c); record passed
``make views``             all views and checks pass; Liberty against   the same; largest difference 1.3 ps
                           the block within 0.4 ps at every corner;
                           abstract and GDS equal to the DEF in the
                           die's frame; pin orders equal (228 signal,
                           69 supply)
``make signoff`` exit      2 (the base's drc and the killed run)
========================== ============================================ ============================================

Figures
=======

The base's figures are from its recorded run, the final drop's from its release run (the same layout).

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
Wire length                          2.41 m                2.62 m
Power, workload, typical             43.8 mW               45.2 mW
Static IR drop                       0.136%                0.119%
Slot cycles, workload and worst      48,109 and 53,228     48,109 and 53,228
Latency                              10,240 samples        10,240 samples
Coverage, lines and branches         98.2%, 97.0%          98.3%, 97.0%
Mutants, general and control         25 of 30, 19 of 20    25 of 30, 19 of 20
Router markers, DRC markers          0, 128                0, 1 (release run)
==================================== ===================== =====================

Against release 1.0 (run r17) the final drop's setup slack fell from +1.724 to +1.087 ns, on a register file
read (``access_address[3]`` to ``core_read_data[31]``), and the base's rose from +1.536 to +1.733 ns and the shift setup slack fell
from +13.207 to +10.792 ns (``rst_n`` through the test bypass, whose first register now stands at the south edge).
The cell area grew by 9,023 um2, of which 3,070 um2 are spare cells. The antenna repair placed one diode in the base
and none in the final drop, against 27 in each in release 1.0, since no port net is long now.

Port registers
==============

Every functional port's register and the cells between it and its pin lie within 150 um of the pin (floorplan
check, final DEFs). The farthest cell of each interface in the base's final DEF, in um:

=================== ============== ==============
Ports               Release 1.0    Release 1.1
=================== ============== ==============
``cln_*``           1,939          74
``tap_*``           1,193          94
``dec_*``           783            109
``rx_*``            818            61
``s_axi_*``         304            97
=================== ============== ==============

Release 1.0 is measured with the same rule on its final DEF (registers found through the pin buffer, and through up
to four gates for the bus inputs). The ports' own timing from the Liberty views is in the README.

DRC
===

The density deck passed every rule but TM2.c, which stands open in ``signoff/pending`` (``runs/r22_density.rst``).
The kit's extra rules found the fill's squares too close to each other in 127 places of the base::

    fail rule/M2Fil.b: 82 of 'Min. Metal2:filler space = 0.42' at (1906.45, 94.70) in quinag_pic, ...
    fail rule/M3Fil.b: 24 of 'Min. Metal3:filler space = 0.42' ...
    fail rule/M4Fil.b: 19 of 'Min. Metal4:filler space = 0.42' ...
    fail rule/M5Fil.b: 2 of 'Min. Metal5:filler space = 0.42' ...

Each marker is two squares that meet corner to corner, about 0.3 um apart, where two neighbouring free polygons
took their own pattern origins. Commit ``50a7147`` drops both squares of every such pair (186 squares on the base,
none on Activ, Metal1 or TopMetal1). Sign-off's drc on the base's GDS refilled by that commit (``signoff run --only drc``, its own
``--out``, 78 minutes) passed every rule, main, extra and density, but TM2.c, which stays open. The final drop's
refilled GDS was not judged again.

CI
==

A CI run (``.ci/run`` on a clean clone of ``d11c25d``, empty HOME, beside the final drop's recorded run and a drc
run) took 1,119 s over its 17 steps, the longest being the two mutation checks (234 and 309 s) and the bench runs
with the unit checks (103 and 179 s). 16 steps passed. The base's mutation step failed: the base's row had been
taken out after its release run caught 26 of 30, and this run caught 25 (the analysis of the busy-term mutant did not
finish), so the row stands again. The final drop's step was open at 25 of 30.

Not run: timing with the fill's coupling, and an antenna deck stricter than the kit's.

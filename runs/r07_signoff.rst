============================================
r07: first whole sign-off of the routed base
============================================

``signoff run signoff/quinag_pic.toml -j 8 --record`` ran on the layout of commit ``f84475f`` (run r05) with the
configuration of commit ``3473f27``, in 59 minutes. The verdict::

    SIGNOFF FAIL quinag_pic (not signed off): 21 passed; failed: routing, antenna, drc, lvs, slack, electrical;
    open: bench, coverage; not applicable: frozen, rebuilt, levels, faults, record

Passed: lock, design, size, structure, placement, grid, crossings, equiv, rtl, gatesim (every run from three random
starts and from all ones, on the synthesized and the final netlist), power, ir, clocks, sdc, constrained, exceptions,
macros, corners, parasitics, mutants (26 of 30 general, 19 of 20 control) and goals.

============================ ============================================================
Figure                       Value
============================ ============================================================
Setup slack, slow            -2.921 ns (89 endpoints), worst into the regenerator's clock gate
Hold slack, fast             -0.153 ns (14 endpoints), worst from ``tap_delay[0]``
Clock skew / latency         0.694 ns / 2.009 ns
Port skew                    0.430 ns
Power (workload run)         45.4 mW
Static IR drop               0.81% (9.8 mV), limit 3%
Router check markers         14,764
DRC                          10 of 13 rules fail (M2.b 1,480, M3.b 919, M4.b 632, M5.b 275)
LVS                          107 shorts
Antenna                      141 nets
Die area                     3.481 mm2 (2,628.48 x 1,324.26 um)
Cells placed                 38,898 (651,994 um2, utilization of the core with macros 84.7%)
============================ ============================================================

Every failure follows from the unclosed route of r05: shorts and spacing faults seen by the router check, DRC and
LVS, antenna repair that does not finish, and slew, capacitance and setup misses on detoured nets. The port hold
misses on ``tap_delay`` come from leaving port hold out of the two-corner repair sessions. All stand in
``signoff/pending`` with their figures. The figures were recorded in ``runs/signoff.csv``.

Not run in this pass: the project's scan shift simulation through every chain (not written yet).

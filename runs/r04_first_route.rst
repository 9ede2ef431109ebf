==========================================
r04: first clock tree and routed base
==========================================

The first pass to GDS (commit ``b7bafaa``, kept as ``build/flow_attempt1``) built the clock trees, repaired setup and
hold after them, routed and merged the GDS. Before it, commit ``f5a8894`` had moved banks 2 and 3 to the south edge
and the ring SRAMs to the north edge, put the user table below the tap table and made global placement routability
driven, because global routing of the plan's first arrangement left 14% of the die over capacity. The clock trees met their design aims:

========= ====================== ========================== =============================================
Clock     Sinks                  Mean latency, slow / fast  Skew after the tree, slow / fast
========= ====================== ========================== =============================================
clk       5,247 flops, 13 SRAM   1.877 / 0.948 ns           0.084 / 0.114 ns
          clock pins
axi_clk   115 flops              1.906 / 0.822 ns           0.004 / 0.005 ns
========= ====================== ========================== =============================================

The SRAM clock pins run 1.0 to 1.13 ns ahead of the flops' mean at the slow corner, as the plan intends, and no net
of the clock or ``scan_en`` trees drives more than 8 pins (figures from ``flow/clock_report.tcl``).

Routing did not close. Global routing left 9% of the die over capacity, worst at the mouth of the east channel
between bank 0 and the table above it (203% of capacity at x = 1,930 um, y = 505 um), and detailed routing stopped
with 17,719 violations. The whole sign-off command was run on a copy of this layout::

    FAIL  slack        setup/func/slow_1p08V_125C: -1.1473 ns, tap_delay[3] to u_tap_writer.delay_q[3]; 102 of 11354 endpoints
    FAIL  slack        hold/func/fast_1p32V_m40C: -0.071253 ns; 5 of 11350 endpoints
    FAIL  electrical   slew/func/slow_1p08V_125C: 197 pins over; capacitance: 81 pins over (787.5 fF worst)
    FAIL  antenna      142 nets break an antenna rule
    FAIL  structure    8 unread inputs (dec_bits[9:2], reserved for the final drop)
    PASS  equiv, crossings, grid, placement, clocks, corners, parasitics, constrained, exceptions, size

The slew, capacitance and port-path misses follow the detours of a congested route. The unread inputs are now
allowed with their reason (commit ``3473f27``). The remaining checks of that run are in the run table.

====
Runs
====

One row per run that decided something. Slack figures are at the slow corner (1.08 V, 125 C) with 5% derates and
0.33 ns setup uncertainty, on ``clk`` unless noted. Stages before the clock tree use ideal clocks, so hold is not
judged there. Area is standard-cell area without fill, tap or decap. Overflow is the share of the die over global-route
capacity. Routed figures are from sign-off's own extraction, hold at the fast corner.

=== =========== ======================= ======== ======== ========= ======== ====== ========== =============================
Run Commit      Stage reached           WNS (ns) TNS (ns) Hold (ns) Overflow DRC    Area (um2) Record
=== =========== ======================= ======== ======== ========= ======== ====== ========== =============================
r01 ``3013b5d`` synthesis, LANES 3 to 6 n/a      n/a      n/a       n/a      n/a    see record `r01 <r01_cell_counts.rst>`_
r02 ``3013b5d`` detailed placement      +0.872   0.000    n/a       n/a      n/a    577,554    `r02 <r02_placement.rst>`_
r03 ``5c5a65f`` mutation check (RTL)    n/a      n/a      n/a       n/a      n/a    n/a        `r03 <r03_mutants.rst>`_
r04 ``b7bafaa`` detailed route, GDS     -1.147   -42.59   -0.071    9%       17,719 n/a        `r04 <r04_first_route.rst>`_
r05 ``f84475f`` detailed route, GDS     -2.921   -81.08   -0.153    9%       10,925 651,994    `r05 <r05_second_route.rst>`_
r06 ``e83b188`` detailed placement      +0.798   0.000    n/a       n/a      n/a    577,417    below
r07 ``3473f27`` whole sign-off of r05   -2.921   -81.08   -0.153    9%       14,764 651,994    `r07 <r07_signoff.rst>`_
r08 ``517a6e9`` global route, 16 trials n/a      n/a      n/a       8 to 29% n/a    n/a        `r08 <r08_floorplan_trials.rst>`_
r09 ``3345604`` ECO, partial sign-off   +0.203   0.000    +0.012    9%       0      n/a        `r09 <r09_scan_order.rst>`_
r10 ``fc060d4`` whole sign-off, PASS    +1.588   0.000    +0.069    0%       0      635,615    `r10 <r10_signoff.rst>`_
r11 ``2bcda46`` whole sign-off, PASS    +1.536   0.000    +0.063    0%       0      631,021    `r11 <r11_signoff.rst>`_
r12 ``7364f61`` mutation check (RTL)    n/a      n/a      n/a       n/a      n/a    n/a        `r12 <r12_mutants.rst>`_
r13 ``219006e`` final drop bench (RTL)  n/a      n/a      n/a       n/a      n/a    n/a        `r13 <r13_edch_bench.rst>`_
r14 ``c0b8856`` final drop, route, ECO  +1.721   0.000    +0.130    0%       0      see record `r14 <r14_edch_layout.rst>`_
r15 ``ffb4bdb`` final drop, whole, OPEN +1.724   0.000    +0.065    0%       0      696,167    `r15 <r15_edch_signoff.rst>`_
r16 ``5dbee7d`` mutation check (CI)     n/a      n/a      n/a       n/a      n/a    n/a        `r16 <r16_mutants_ci.rst>`_
r17 ``1ebd816`` release 1.0, both       +1.536   0.000    +0.063    0%       0      631,021    `r17 <r17_release.rst>`_
r18 ``83dd695`` views, both revisions   n/a      n/a      n/a       n/a      n/a    n/a        `r18 <r18_views.rst>`_
r19 ``160b038`` final drop case (RTL)   n/a      n/a      n/a       n/a      n/a    n/a        `r19 <r19_edch_survivor31.rst>`_
r20 ``2a947a9`` final drop case (RTL)   n/a      n/a      n/a       n/a      n/a    n/a        `r20 <r20_edch_survivor31_case.rst>`_
r21 ``281de17`` layout, both revisions  n/a      n/a      n/a       0%       0      see record `r21 <r21_layout_procs.rst>`_
r22 ``dce37bf`` density deck, base      n/a      n/a      n/a       n/a      36     n/a        `r22 <r22_density.rst>`_
r23 ``a46c427`` release 1.1, both       +1.733   0.000    +0.061    0%       128    640,044    `r23 <r23_release_1_1.rst>`_
r24 ``8f7a0da`` release 1.1 again, both +1.733   0.000    +0.061    0%       1      640,044    `r24 <r24_release_1_1_rerun.rst>`_
r25 ``c64ff4c`` mutation checks (RTL)   n/a      n/a      n/a       n/a      n/a    n/a        `r25 <r25_mutation_analysis.rst>`_
r26 ``8c4bc5c`` fill in the extraction  +1.743   0.000    +0.061    n/a      n/a    640,044    `r26 <r26_fill_timing.rst>`_
r27 ``f7b6c16`` metal revision 1, both  +1.744   0.000    +0.061    n/a      0      640,044    `r27 <r27_metal_revision_1.rst>`_
r28 ``fd370f2`` release 1.2, four       +1.744   0.000    +0.061    0%       1      640,044    `r28 <r28_release_1_2.rst>`_
r29 ``8f03390`` power breakdown, mr1    +1.744   0.000    +0.061    n/a      n/a    640,044    `r29 <r29_power_breakdown.rst>`_
r30 ``41cc841`` low-power layouts, both +1.480   0.000    +0.065    0%       1      636,165    `r30 <r30_low_power_layouts.rst>`_
r31 ``1fbfbdd`` release 1.3, four       +1.712   0.000    +0.020    0%       1      642,328    `r31 <r31_low_power_rerun.rst>`_
r32 ``543ae1c`` port mends, low-power   +1.161   0.000    +0.032    0%       1      635,746    `r32 <r32_port_mends.rst>`_
r33 ``293af81`` release run, low-power  +1.161   0.000    +0.032    0%       1      635,746    `r33 <r33_release_1_4.rst>`_
r34 ``3de59f5`` release run, low-power  +1.161   0.000    +0.032    0%       1      635,746    `r34 <r33_release_1_4.rst>`_
r35 ``73f34ac`` release 1.4, low-power  +1.161   0.000    +0.032    0%       1      635,746    `r35 <r33_release_1_4.rst>`_
=== =========== ======================= ======== ======== ========= ======== ====== ========== =============================

The r17, r23, r24, r27, r28 and r30 to r35 rows give the base's figures (r28: metal revision 1 of the base; r30 to r34:
its low-power layout, whose final drop had +0.103 ns, hold +0.034 ns and 699,587 um2 in r30, +1.649 ns, hold +0.072 ns
and 699,379 um2 in r31, and +1.156 ns, hold +0.065 ns and 700,367 um2 in r32 to r35) (r27's final drop: +0.954 ns, hold +0.063 ns, 0 router markers); the final drop's in r17 equal r15's, and r23 and r24 give both. For r22 to r24 and r28 the DRC column counts the kit's deck markers (density and filler space). r06 is the placement of the arrangement
that r04 and r05 routed, from a clean clone, with the same settings as CI: worst setup slack on ``clk`` +0.798 ns and
on ``axi_clk`` +7.613 ns, ideal clocks, 49.26% utilization. The DRC column gives router markers: the flow's count for
r04 and r05, and sign-off's router check for r07.

``signoff.csv`` holds the figures of the last whole sign-off of each revision. The sign-off command writes it when
run with ``--record``, as ``make signoff`` does, and a release run compares its own figures with it.

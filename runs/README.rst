====
Runs
====

One row per run that decided something. Slack figures are at the slow corner (1.08 V, 125 C) with 5% derates and
0.33 ns setup uncertainty, on ``clk`` unless noted. Stages before the clock tree use ideal clocks, so hold is not
judged there. Area is standard-cell area without fill, tap or decap.

===== =========== ============================ ========== ========= ======= ======== ===== ============ ======================
Run   Commit      Stage reached                WNS (ns)   TNS (ns)  Hold    Overflow DRC   Area (um2)   Record
===== =========== ============================ ========== ========= ======= ======== ===== ============ ======================
r01   ``3013b5d`` synthesis, LANES 3 to 6      n/a        n/a       n/a     n/a      n/a   see record   `r01 <r01_cell_counts.rst>`_
r02   ``3013b5d`` detailed placement           +0.872     0.000     n/a     n/a      n/a   577,554      `r02 <r02_placement.rst>`_
r03   ``5c5a65f`` mutation check (RTL)         n/a        n/a       n/a     n/a      n/a   n/a          `r03 <r03_mutants.rst>`_
===== =========== ============================ ========== ========= ======= ======== ===== ============ ======================

==============================
r03: first mutation check
==============================

The first mutation run on the RTL of commit ``e4702b7`` did not start: with no mutant on, the workload run failed on
the design as the mutation check reads it. Cleaned samples 1, 2 and 3 of every ring word came out as 0 while sample 0
was right::

    BENCH ERROR cycle 120088: cleaned sample 1 is 0/0 slot 0, expected -4/8 slot 0
    BENCH FAIL workload: 8 errors, stopped

The same design, read by the same front end and written back as Verilog by the synthesis tool's own writer, passed the
workload run, so the fault lay in how the check rebuilt the two lane writes through an indexed part-select (the
sample writer's packing register and the subtractor's word buffers). Commit ``5c5a65f`` writes them as a loop over
constant slices, which every tool reads alike and which changes no function (the bench passes unchanged).

The run then gave:

============== ======== ====== ==========
Draw           Caught   Drawn  Bar
============== ======== ====== ==========
All modules    25       30     85%
Control logic  18       20     70%
============== ======== ====== ==========

The general draw misses its bar by one mutant, and the control draw passes. One further mutant was set aside by the
check's own rule (it changes only idle RAM pins, unused reads or scan mode).

After the testbench gained checks of ``SLOT_CYCLES_MAX`` and of ``core_error`` (commit ``59e650b``), the control
draw caught 19 of 20. Two later runs of the same commit (``947b3bc``) on a loaded machine gave different verdicts
for the general draw: one set survivor 0 aside as a power-only enable and passed (26 of 30), the other left it a
survivor (25 of 30). The check gives each such proof about a minute, so the outcome follows the machine's load.
The remaining survivors cannot be seen at the ports: two clock-gate enables that only save power, a clock inverted
at one pilot-byte clock gate, the ring
arbiter's read-valid without reset, and a ``slot_timed`` inversion that cancels out over a slot. They stand in the
review's weaknesses. Mutants stay out of CI, and ``make mutants`` runs them. Coverage has run in CI since every bench
run passed, at 97.5% of lines and 96.2% of branches on the RTL of commit ``1373857``.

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

The seven survivors (five of the general draw, two of the control draw) each need a better test, listed in ``signoff/pending`` until the testbench catches
them:

- ``finger_combiner.sv``: ``sum_valid`` stuck at 1 in the busy term (clock gate enable only).
- ``chip_regenerator.sv``: clock gate enable stuck at 1.
- ``ring_arbiter.sv``: ``subtract_ring_read_valid`` not reset.
- ``sample_writer.sv``: ``slot_timed`` inverted at a slot start.
- ``clock_gate.sv``: a pilot byte's gated clock inverted.
- ``interpolator_subtractor.sv``: ``!checking`` stuck at 1.
- ``register_file.sv``: the table-access match stuck at 0 in ``core_error``.

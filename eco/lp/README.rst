Low-power layouts
=================

``rtl.patch`` puts 33 clock gates in front of 931 flops that load rarely, in the output streamer, the ring and
user-table arbiters, the tap and sample writers, the register file and the slot sequencer. Each gate is the RTL's
own ``clock_gate`` with the scan enable, opened by the load condition of its registers, which then take their
next value without a load multiplexer. A gate held open therefore changes what the registers hold, and a gate held
shut loses a load. With this patch alone every port behaves cycle for cycle as in metal revision 1, and
``PARAMETERS`` reads the same.

The output streamer's two word buffers and the ring arbiter's two pin registers load under a gate each, so the
patch declares them as packed arrays (``logic [1:0][63:0]``). As unpacked arrays, the sign-off's RTL check gathers
each into one memory with two write clocks, which it cannot map. Synthesis gives the same cells either way, with
the register bits named differently.

``rtl_mends.patch`` mends three faults at the ports, which metal revision 1's RTL has too:

* The commit that samples a user's enable bit as 0 clears its state-valid bit (``slot_sequencer.sv``). A
  ``USER_ENABLE`` write no longer clears it at once, which took cleaning away from the slot already committed.
* A commit before the first slot end after a reset no longer sets ``TIMING`` (``slot_sequencer.sv``).
* The register file holds ``core_busy`` from the capture of an access until it answers it, and the AXI slave starts
  a core access only while both ``core_busy`` and ``core_acknowledge`` are low (``register_file.sv``,
  ``axi_slave.sv``, ``quinag_pic.sv``). An AXI reset that cut a slow user-table access no longer hands the next
  access that access's answer.

``make REVISION=lp sources`` applies ``rtl.patch`` and then ``rtl_mends.patch`` after metal revision 1's patches to a
copy of the base under ``build/lp/src/``, and ``make REVISION=edch_lp sources`` after the final drop's and metal
revision 1's under ``build/edch_lp/src/``. The bench is metal revision 1's, with the cases ``lp_disable``,
``lp_first_commit`` and ``lp_axi_cut`` added to its last run (testbench notes). ``make mends-fails`` plays those cases
into a copy of the sources without ``rtl_mends.patch`` and requires each to fail. ``tb/lp_checks.sv`` checks that
each new gate pulses in exactly the cycles where its registers load (``make bench-checks``), and ``make lockstep``
compares every output in every cycle with metal revision 1's RTL on metal revision 1's runs. The run that holds the
new cases is not compared, since metal revision 1 fails them.

Both patches are written with two lines of context (``diff -U2``), so that they apply without fuzz to both
revisions' sources. To change one, edit the copy under ``build/lp/src/``, write the patch again against a copy with
the patches before it applied (metal revision 1's, and ``rtl.patch`` for ``rtl_mends.patch``), and check that
``make REVISION=lp sources`` and ``make REVISION=edch_lp sources`` both apply it with ``patch -F0``.
``tests/lockstep/late_pass.patch`` applies on top of them and may need the same.

``design.json`` and ``design_edch.json`` are metal revision 1's with the paths of these copies. The final drop's
bench took 42.5 and 44.5 s of simulation with the gates in two runs, against 36.8 s for metal revision 1's, which is
over the 40 s of the released design files, so its time-out is 60 s.

Low-power layouts
=================

``rtl.patch`` puts 33 clock gates in front of 931 flops that load rarely, in the output streamer, the ring and
user-table arbiters, the tap and sample writers, the register file and the slot sequencer. Each gate is the RTL's
own ``clock_gate`` with the scan enable, opened by the load condition of its registers, which then take their
next value without a load multiplexer. A gate held open therefore changes what the registers hold, and a gate held
shut loses a load. Every port behaves cycle for cycle as in metal revision 1, and ``PARAMETERS`` reads the same.

The output streamer's two word buffers and the ring arbiter's two pin registers load under a gate each, so the
patch declares them as packed arrays (``logic [1:0][63:0]``). As unpacked arrays, the sign-off's RTL check gathers
each into one memory with two write clocks, which it cannot map. Synthesis gives the same cells either way, with
the register bits named differently.

``make REVISION=lp sources`` applies it after metal revision 1's patches to a copy of the base under
``build/lp/src/``, and ``make REVISION=edch_lp sources`` after the final drop's and metal revision 1's under
``build/edch_lp/src/``. The bench is metal revision 1's, unchanged. ``tb/lp_checks.sv`` checks that each new gate
pulses in exactly the cycles where its registers load (``make bench-checks``), and ``make lockstep`` compares every
output in every cycle with metal revision 1's RTL.

The patch is written with two lines of context (``diff -U2``), so that it applies without fuzz to both revisions'
sources. To change it, edit the copy under ``build/lp/src/``, write the patch again against a copy with metal
revision 1's patches applied, and check that ``make REVISION=lp sources`` and ``make REVISION=edch_lp sources``
both apply it with ``patch -F0``. ``tests/lockstep/late_pass.patch`` applies on top of it and may need the same.

``design.json`` and ``design_edch.json`` are metal revision 1's with the paths of these copies. The final drop's
bench took 42.5 and 44.5 s of simulation with the gates in two runs, against 36.8 s for metal revision 1's, which is
over the 40 s of the released design files, so its time-out is 60 s.

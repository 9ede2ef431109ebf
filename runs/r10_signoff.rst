======================================
r10: whole sign-off of the routed base
======================================

``signoff run signoff/quinag_pic.toml -j 12 --record`` ran on the layout of commit ``fc060d4`` (r09), with
``signoff/pending`` empty, in 55 minutes. The verdict::

    SIGNOFF PASS quinag_pic: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every check passed: lock, design, size, placement, bench, structure, grid, antenna, parasitics, electrical, corners,
slack, crossings, equiv, coverage, exceptions, clocks, constrained, sdc, macros, gatesim (every run from three random
starts and from all ones, on the synthesized and the final netlist), mutants, power, ir, routing, rtl, lvs, drc and
goals. Some of the report's lines::

    PASS  slack        39 of 39 items passed
    PASS  electrical   19 of 19 items passed
    PASS  routing      6 of 6 items passed     (0 of 38098 signal nets open, 0 violations, 0 shorts)
    PASS  antenna      1 of 1 items passed     (0 nets break an antenna rule)
    PASS  drc          3 of 3 items passed     (ran 862 KLayout rules)
    PASS  lvs          13 of 13 items passed
    PASS  mutants      2 of 2 items passed     (all: 26 of 30 caught, 86.7%, at least 85; control: 19 of 20)
    PASS  coverage     3 of 3 items passed     (lines 97.5%, branches 96.2%)

================================= ============================================================
Figure                            Value
================================= ============================================================
Setup slack, slow, func           +1.588 ns
Hold slack, fast, func            +0.069 ns (slow +0.247 ns, typical +0.137 ns)
Setup slack, shift                +10.714 ns at the slow corner
Clock skew / latency (sign-off)   0.116 ns / 1.711 ns; port skew 0.044 ns; clock slew 51 ps
Clock tree, flow's own report     ``clk`` flops 1.605 ns mean at the slow corner, 0.111 ns spread; SRAM clock
                                  pins 0.935 to 0.988 ns ahead of the flops' mean
Power (workload run, typical)     43.3 mW, 23.7 mW of it in the SRAMs
Static IR drop                    0.066% (0.79 mV) on VSS, 0.055% on VDD, limit 3%
Wire length                       2.44 m (Metal2 0.53, Metal3 0.78, Metal4 0.51, Metal5 0.62)
Cells                             28,518 logic cells; 37,462 placed with buffers, ties and clock tree; 635,615 um2
Utilization at the floorplan      49.26% (scan-inserted netlist, the specification's definition)
Die area                          3.481 mm2 (2,628.48 x 1,324.26 um)
================================= ============================================================

The project's own checks then passed on the same build: the floorplan check (8 of 8), the four-state reset run
(8 of 8), and the scan shift bench through all eight chains (879 shifts at 40 ns) with its broken-chain case failing
as it must. The figures were recorded in ``runs/signoff.csv``.

``make signoff`` on a clean clone of commit ``fc59198`` rebuilt the layout from synthesis to GDS with a DEF
byte for byte the same as this run's (same SHA-256), and gave SIGNOFF PASS again in 53 minutes, followed by the same
passes of the floorplan check, the four-state run and the scan shift bench. The lock check was not applicable in
that clone, which had no lock to compare with.

Two things were read but not judged further. The mutation check passes by a single mutant (26 caught against a bar
of 25.5), and an earlier run's draw of the same mutants depended on whether one power-only clock-gate mutant was
proved within its time (``runs/r03_mutants.rst``). The SRAMs are black boxes to DRC and LVS, and the kit's SRAM
timing views are used as shipped, whose fast view is at -55 C while the cells' is at -40 C.

=========================================
r30: the low-power layouts lp and edch_lp
=========================================

This run built the two low-power layouts in the base's outline from metal revision 1's sources with
``eco/lp/rtl.patch``, judged each step at the sign-off's own slack, electrical, clock, frozen and power checks on the
routed layout (``signoff run --only slack,electrical,clocks,frozen,power``, a few minutes each), and then signed off
the chosen layouts whole. The budget came from run r29. Every trial below was built from synthesis to GDS with 8
threads, and each row's figures are the sign-off's, typical corner for power, at the workload.

Changes, and what each gave
===========================

The base's trials, in the order made. Logic power is ``power_mw`` less ``macro_power_mw`` (mr1: 20.15 mW). Data-net
buffers are the buffers and inverters that layout added outside the trees, port buffers and spares
(``scripts/added_cells.py``; release 1.1: 4,458).

===== ============================================= ====== ====== ====== ======== ======= ======== ===========
Trial Change                                        Logic  Clock  Flops  Setup    Hold    Data-net Sign-off
                                                    (mW)   (mW)   (mW)   (ns)     (ns)    buffers  subset
===== ============================================= ====== ====== ====== ======== ======= ======== ===========
mr1   release 1.1's flow, metal revision 1 (r28)    20.15  6.36   11.75  +1.744   +0.061  4,458    pass
1     designed reset and scan-enable trees, a tie   19.06  5.09   11.77  n/a      n/a     3,699    power only
      per load, placement that keeps the netlist,
      clock leaves of 120 um and 0.10 ns slew
2     registers drawn together by clock             18.96  5.08   11.78  n/a      n/a     3,218    power only
4     clock leaves of 150 um                        18.97  5.04   11.77  +0.901   +0.035  3,419    pass
5     33 clock gates (RTL), repair keeps the        16.03  4.26   9.30   +0.156   +0.063  2,584    electrical:
      netlist's logic, slack spent for area                                                        SRAM output
                                                                                                   590 fF
6     SRAM read registers at their pins, no slack   15.74  4.14   9.26   +1.041   +0.065  2,876    electrical:
      spent                                                                                        SRAM input
                                                                                                   slew
11    double drive into the SRAM inputs at          15.49  3.90   9.30   +1.100   +0.065  2,276    pass
      placement and on the routed layout
12    hold repair aims at 0.05 ns, not 0.08         15.48  3.90   9.30   +1.650   +0.065  2,130    electrical:
                                                                                                   SRAM input
                                                                                                   slew
19    buffer beside an SRAM input whose wire is     15.48  n/a    n/a    +1.480   +0.065  2,134    pass
      slow, 0.8 ns setup margin on the routed
      layout
20    reset leaves within 300 um (dropped)          15.84  n/a    n/a    +1.825   +0.063  2,551    electrical:
                                                                                                   root 361 fF
===== ============================================= ====== ====== ====== ======== ======= ======== ===========

The final drop took the same flow. At trial 2's settings its setup missed by 2 ps at sign-off (the regenerator's
``chip_index`` to ``phase``) where the flow had read +0.509 ns. A setup margin of 0.5 ns at every stage met setup
(+0.750 ns) but delayed its output registers behind their new gates by 0.53 ns against the mean, over the port skew
limit of 0.5 ns. With the released margin before routing and 0.5 ns on the routed layout it missed by 6 ps again,
and with 0.8 ns there (trial 19) it met at +0.103 ns, logic power 17.38 mW. Trial 20 cut the reset trees' leaves to
300 um, which brought the final drop's worst reset pin from 0.409 to 0.208 ns but left a tree root driving 361 fF
(base) and 391 fF (final drop) against 300 fF and the clock root with 9 loads, so it was dropped.

What we found
=============

**Power.** The clock gates gave most: the flops' power fell from 11.8 to 9.3 mW and the clock trees' from 5.0 to
4.3 mW, since the gated leaves switch rarely. Clock leaves of up to 150 um with 8 flops and a 0.10 ns slew aim took the
trees from 1,374 buffers to about 1,000 and from 6.4 to 5.0 mW before the gates. Leaves of ``buf_2`` saved another
0.2 mW at the placement estimate but moved the SRAMs' clock lead from 1.1 to 0.7 ns, so they were not kept. The repair
buffers drew 0.7 to 0.85 mW in every trial whatever their count, because the buffers that went were mostly on the
scan-enable and tie nets, which do not switch at the workload.

**Repair.** The released flow's global placement repaired inside its loop and laid 6,174 buffers; the final layout
kept 1,902 buffers and inverters on the scan-enable and tie nets. With the placer keeping the netlist, ties placed one per load and merged by repair,
and the trees built by query, the data-net buffers fell to about 3,400. Keeping the netlist's logic in repair took
them to about 2,600, since repair then buffers around synthesis's own trees instead of taking 2,600 of their buffers
out and building new ones. The count moved by up to 400 between trials whose settings differed only in the trees,
because hold and setup repair on the routed layout follow the placement.

**SRAM pins.** Two faults came with the gates. Registers that take an SRAM's read data straight from its pin lost
their load multiplexer, and the placer drew them towards their loads, leaving an SRAM output to drive 590 fF against
its 64 fF limit. They are now held beside the pins through global placement. Several single-drive gates into the
user table's data inputs, fed by single-drive gates with several loads, reached 0.64 to 0.74 ns against the pins'
0.6 ns limit. Repair cannot mend a slew that comes from a gate's own inputs, and in one case the wire itself slowed
the edge from 0.34 ns at the gate to 0.46 ns at the pin in the flow's extraction. The gates into the SRAMs and those
that feed them take the double drive, and on the routed layout a gate cone still over 0.45 ns takes the next drive and
the pin a buffer beside it (four pins in the base, none in the final drop).

**Flow against sign-off.** Sign-off read setup 0.5 to 0.6 ns worse than the flow's last report on both layouts.
The worst paths run through the regenerator's
single-drive gates, which repair keeps, into long wires with slow edges, and sign-off scales wire capacitance by
1.12. Spending slack for area made it worse (+0.156 ns at sign-off against +1.06 ns in the flow), so that was dropped.

Whole sign-offs
===============

Both layouts of trial 19 were signed off whole with ``make signoff-pairs`` on ``41cc841`` (recorded runs, side by
side, about 75 minutes each). The final DEFs are ``e40eb484...`` (base) and ``ba716c98...`` (final drop). The own checks
ran from ``make own-checks`` on the same layouts.

=============================== ================== ================== ================== ==================
Figure                          mr1 (r28)          lp                 edch_mr1 (r28)     edch_lp
=============================== ================== ================== ================== ==================
Core clock setup, slow corner   +1.744 ns          +1.480 ns          +0.954 ns          +0.103 ns
AXI4-Lite clock setup           +7.561 ns          +7.860 ns          +7.032 ns          +8.116 ns
Hold, fast corner               +0.061 ns          +0.065 ns          +0.063 ns          +0.034 ns
Scan shift setup                +10.790 ns         +15.264 ns         +10.750 ns         +15.185 ns
Port skew, clock slew           0.095 ns, 58.8 ps  0.167 ns, 62.2 ps  0.033 ns, 58.1 ps  0.097 ns, 64.0 ps
Power, total                    43.86 mW           39.18 mW           45.25 mW           41.09 mW
Logic power (goal)              20.15 mW           15.48 mW (16.5)    21.52 mW           17.38 mW (17.6)
Clock, flops, logic (mW)        6.36, 11.75, 2.04  3.90, 9.30, 2.29   6.53, 12.88, 2.11  4.65, 10.26, 2.46
Static IR drop                  0.136%             0.095%             0.119%             0.100%
Placed cells, cell area         37,938, 640,044    36,666, 636,165    42,032, 698,798    41,224, 699,587
Data-net buffers (target)       4,458              2,134 (2,229)      4,624              2,700 (2,312)
Scan-enable, reset trees        1.50, 1.29, 1.12   1.01, 1.00, 1.00   1.27, 1.15, 1.06   1.01, 1.00, 1.00
against the fewest
Worst reset pin slew (0.3 ns)   0.658 ns           0.228 ns           0.903 ns           0.409 ns (2 pins)
Slot cycles, latency            48,109, 10,240     48,109, 10,240     48,109, 10,240     48,109, 10,240
Coverage, lines and branches    98.5, 97.3%        98.5, 97.1%        98.6, 97.3%        98.6, 97.1%
Mutation draw (26 of 30)        26                 24                 25                 24
Verdict                         FAIL: mutants      FAIL: mutants,     FAIL: mutants      FAIL: mutants,
                                row                rtl, goals; open:  row                rtl, goals; open:
                                                   TM2.c                                 TM2.c
=============================== ================== ================== ================== ==================

Passed in both: lock, design, size, structure, bench (16 of 16), antenna, placement, crossings, equivalence with the
synthesized low-power RTL, grid, parasitics, electrical, corners, slack in both modes at three corners, coverage,
constrained, clocks, exceptions, SDC, frozen (pins, pin order, outline, TopVia1 and TopMetal1 against the base's
release 1.1 DEF), gate-level simulation, power, macros, routing, IR drop and LVS. DRC is open on TM2.c alone, as
for every layout of the block.

Failed:

- ``goals``: the configurations named the formula ``power_mw - macro_power_mw`` as the figure, which the command
  does not take (it wants a name and the formula as its value). They are fixed since (``c8487ed``): a run of
  ``--only power,goals`` on the same layouts computed ``logic_power_mw`` as 15.484 and 17.379 mW and passed both
  power goals of each (16.5 and 17.6 mW, and total power 39.18 and 41.09 mW against 43.86 and 45.25 mW); its other
  three goals need figures of checks that it did not run.
- ``rtl``: the check's reader stopped on the low-power RTL. The patch writes ``u_output_streamer.word_buffer`` and
  ``u_ring_arbiter.pin_data``, unpacked arrays, under a gated clock for each index, and the reader collects each
  into one memory with several write clocks, which it does not map (``$mem_v2``). Synthesis, equivalence, the
  bench, gate-level simulation and the lockstep comparison read the same RTL. The fix is to declare both arrays
  packed, which leaves their function alone, and that needs another layout and whole sign-off of both.
- ``mutants``: 24 of 30 in both. The survivors are the released revisions' five (busy term and regenerator gate
  enable held on, pilot-byte gate clock inverted, ring read-valid without reset, ``slot_timed`` inverted) and
  ``u_user_table_arbiter.read_issued`` without reset. None shows at the ports in any run of the bench. The
  command's proof of survivors could not read the design's memories, so none was proved equivalent. Both rows
  stand in ``signoff/pending``.

The project's own checks of both layouts passed: floorplan on the placed and final DEFs with the port, scan and
spare rules and their failing copies, four-state run, scan shift through the eight chains (879 and 937 shifts) and
its failing copy, feed points, macros and supply wiring against the base's and its failing copy, lockstep against
metal revision 1 (12 of 12 runs each, 3.3 and 5.5 million cycles) and its failing copy, and the tree sizes. The
final drop's data-net buffers (2,700 of at most 2,312) and reset slews (two pins at 0.409 ns) are open, as
``signoff/pending`` lists with their causes; the base's layout meets both.

Worst paths
===========

Setup at the slow corner, from the recorded runs::

  lp       +1.480  u_chip_regenerator.step_left[3] -> u_chip_regenerator.code_x[24]
  lp       +1.791  u_ring_arbiter.g_memory[1].u_ring_sram.u_macro -> u_ring_arbiter.pin_data[1][32]
  edch_lp  +0.103  u_chip_regenerator.chip_index[3] -> u_chip_regenerator.save_y[17]
  edch_lp  +0.273  u_chip_regenerator.chip_index[0] -> u_chip_regenerator.phase[1]

The final drop's regenerator paths run through a ``nor4`` and a ``nand3`` of single drive with slews over 1 ns,
which repair keeps as synthesis gave them.

CI
==

CI on ``ca888cf`` ran its 31 steps in 1,893 s beside other runs, all passing; the low-power layouts' steps took 644 s
of it (``lp``: bench 39, placement 39, equivalence 16, early run 52, floorplan check 12, lockstep 125 s; ``edch_lp``:
32, 27, 25, 63, 11 and 203 s), and the released revisions' mutation checks 303 and 275 s. CI on ``c8487ed`` failed
the base's mutation step in all four attempts: the sign-off command's analysis set the busy-term mutant aside each
time, the draw caught 26 of 30 and the base's row in ``signoff/pending`` failed as stale. A fifth run of the same
check in the working tree did the same, so the base's row is removed, and its step passed in the next CI (26 of 30).
The final drop's first attempt in CI on ``c8487ed`` also caught 26, but in the next CI its analysis set the mutant
aside and the replacement survived (25 of 30, one set aside), so its row stands again and CI repeats that step. The
base's step now fails whenever its analysis does not finish within the fixed limit (run r25).

Not done
========

- The RTL check's fix (packed arrays), and with it the whole sign-offs that pass at the release bars but for the
  mutation draw and TM2.c.
- The final drop's reset leaves at the north edge (a leaf per group of port registers at their pins) and its
  data-net count.
- ``make signoff`` of all six layouts from a clean checkout, ``signoff run --release`` of the low-power layouts and
  ``make views`` of all six; the views of both low-power layouts were built and their pin order checked against the
  base's in the working tree only.

Pictures: ``doc/images/layout_lp.png`` and ``doc/images/layout_edch_lp.png``.

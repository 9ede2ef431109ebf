===========================================================================
r29: where the power and the added cells go in the metal revision 1 layouts
===========================================================================

This run records, before any low-power change, how the released layouts spend their power at the workload, which
cells layout added to the scan-inserted netlist and why, and how the two synchronized resets reach their flops.
It covers metal revision 1 (mr1, edch_mr1) and the release 1.1 layouts under them (base, edch). Nothing was
rebuilt. ``make breakdown`` read each final DEF and database and r28's sign-off outputs, whose copies of the final
DEFs equal the build's byte for byte. Power is the sign-off's, at the typical corner over the workload, and its
per-instance table adds up to ``power_mw`` exactly in all four.

Power by group
==============

The sign-off's ``clock`` group is exactly our clock-tree buffers plus the clock gates, and its ``sequential``
group is exactly the flops.

==================== ======= ======= ======= ========
Group (mW)           base    edch    mr1     edch_mr1
==================== ======= ======= ======= ========
Clock                6.355   6.524   6.362   6.530
Sequential           11.740  12.875  11.747  12.883
Combinational        2.036   2.111   2.037   2.112
Macro                23.717  23.729  23.717  23.729
Leakage              0.014   0.015   0.014   0.015
Total                43.848  45.240  43.863  45.254
Logic (less macro)   20.130  21.511  20.146  21.525
==================== ======= ======= ======= ========

In mr1, 11.75 mW of the 20.15 mW of logic is in the flops (58%), 6.26 mW in the clock-tree buffers (31%), and
2.14 mW in clock gates and combinational cells together (11%). The final drop has the same shape, with 1.1 mW
more in flops, mostly in the combiner and the chip regenerator.

Power by unit
=============

Cells are grouped by their top-level instance. Cells that layout created at the top level are grouped by the name
that the layout tool gives them: the clock trees, the repair buffers (including the scan-enable, reset and tie
trees) and the port buffers. The SRAMs are in the units that hold them.

============================ ======= ======= ======= ========
Unit (mW)                    base    edch    mr1     edch_mr1
============================ ======= ======= ======= ========
u_accumulator                25.106  25.197  25.106  25.197
clock tree                   6.252   6.422   6.259   6.427
u_finger_combiner            3.834   4.412   3.834   4.412
u_chip_regenerator           1.586   1.908   1.587   1.909
u_ring_arbiter               1.364   1.362   1.364   1.362
u_slot_sequencer             1.025   1.157   1.025   1.157
u_output_streamer            0.831   0.828   0.831   0.828
repair buffers               0.714   0.670   0.715   0.670
u_tap_writer                 0.691   0.696   0.691   0.696
u_register_file              0.648   0.645   0.648   0.645
u_interpolator_subtractor    0.573   0.583   0.573   0.583
u_sample_writer              0.509   0.527   0.509   0.527
u_user_table_arbiter         0.302   0.344   0.302   0.344
u_axi_slave                  0.207   0.208   0.207   0.208
u_decided_writer             0.108   0.175   0.108   0.175
ports                        0.069   0.077   0.069   0.077
other top-level              0.016   0.019   0.024   0.027
reset synchronizers          0.012   0.012   0.012   0.012
============================ ======= ======= ======= ========

By cell class in the two metal revision 1 layouts, mr1 above edch_mr1:

============================ ======== ============ ======== ======== ========
Unit (mW)                    Flops    Clock gates  Logic    SRAMs    Total
============================ ======== ============ ======== ======== ========
u_accumulator                2.411    0.007        0.169    22.519   25.106
\                            2.491    0.007        0.176    22.522   25.197
u_finger_combiner            3.088    0.004        0.742             3.834
\                            3.633    0.004        0.775             4.412
u_chip_regenerator           1.396    0.004        0.188             1.587
\                            1.700    0.004        0.205             1.909
u_slot_sequencer             1.018                 0.006             1.025
\                            1.142                 0.015             1.157
u_output_streamer            0.824                 0.007             0.831
\                            0.822                 0.006             0.828
u_register_file              0.561    0.087                          0.648
\                            0.559    0.086                          0.645
Other units                  2.441    0.002        0.125    1.199    3.766
\                            2.530    0.002        0.167    1.207    3.907
Top level                    0.008                 7.059             7.067
\                            0.008                 7.193             7.201
============================ ======== ============ ======== ======== ========

Cells added by layout
=====================

``scripts/added_cells.py`` compares the final DEF with the netlist before global placement (``1_3_grid.def``,
which holds the scan flops and no layout cell, whereas ``2_2_scan_stitch`` already holds the port buffers, the
spares and global placement's repair). It traces every added buffer, delay cell and inverter back through the
others to the cell or port that drives it, and dates each cell by the first stage DEF that holds it. The metal
revisions add no cell of their own, so they are dated by their released layouts' stages and their counts equal
those.

======================== ========= ========== ========================================================
Cause                    base, mr1 edch,      Note
                                   edch_mr1
======================== ========= ========== ========================================================
Clock trees              1,422     1,454      including 15 AXI delay buffers and 10 SRAM clock buffers
Scan enable              1,166     1,064      484 and 485 of them inverters
Core reset               242       224
AXI reset                19        18
Ties                     2,592     2,753      1,856 tie cells at SRAM pins, the rest behind one tie-high
Port buffers             256       247        73 and 83 of them delay cells for input hold
Slew and capacitance     787       794        data nets
Fanout                   2,686     2,717      data nets
Setup                    617       788        data nets, 35 and 171 of them rebuilt gates
Hold                     403       496        data nets
Spares                   316       316
Antenna diodes           1         0
Added                    10,507    10,871
Data-net buffers and     4,458     4,624      slew, capacitance, fanout, setup and hold, less the
inverters                                     rebuilt gates
Removed from the netlist 3,560     4,119      3,215 and 3,589 of them buffers and inverters on data nets
======================== ========= ========== ========================================================

Global placement's repair names all its buffers alike, so we count one of them as fanout repair where its root
drove more than 8 pins before layout, and as slew repair otherwise.

Against the fewest buffers that a fanout of 8 allows (every level counted, the root driving the top level):

============ ========= ====== ======= ====== =====
Tree         Revision  Loads  Buffers Fewest Ratio
============ ========= ====== ======= ====== =====
Scan enable  base      5,431  1,166   777    1.50
Scan enable  mr1       5,433  1,166   778    1.50
Scan enable  edch      5,835  1,064   836    1.27
Scan enable  edch_mr1  5,837  1,064   836    1.27
Core reset   base      1,305  242     188    1.29
Core reset   mr1       1,307  242     188    1.29
Core reset   edch      1,343  224     192    1.17
Core reset   edch_mr1  1,345  224     194    1.15
AXI reset    base, mr1 113    19      17     1.12
AXI reset    edch,     113    18      17     1.06
             edch_mr1
============ ========= ====== ======= ====== =====

The metal revisions wire two spare flops to the core reset and the scan enable, which adds two loads to each.
Both AXI resets and the final drop's core reset are within 25% of the fewest. The scan enable of both revisions
and the base's core reset are not.

Reset nets
==========

``flow/reset_report.tcl`` reads each final database at the slow corner with the sign-off's slow parasitics and
writes the slew at every ``RESET_B`` pin, and ``scripts/reset_nets.py`` joins it to the trees traced in the DEF.
Depth counts the buffers between the reset's root (the bypass multiplexer after each synchronizer) and a pin. The
string is the longest run of buffers in which each drives only the next.

============ ============ ===== ======= ===== ====== ====== ====== ====== ==========
Revision     Net          Pins  Buffers Depth String Worst  Mean   Pins   Worst,
                                                     slew   slew   over   flow
                                                     (ns)   (ns)   0.3 ns extraction
============ ============ ===== ======= ===== ====== ====== ====== ====== ==========
base         core reset   1,305 242     19    4      0.658  0.292  592    0.607
base         AXI reset    113   19      4     1      0.339  0.283  48     0.333
edch         core reset   1,343 224     20    1      0.903  0.298  662    0.825
edch         AXI reset    113   18      3     2      0.374  0.313  72     0.364
mr1          core reset   1,307 242     19    4      0.658  0.294  599    0.607
mr1          AXI reset    113   19      4     1      0.339  0.283  48     0.333
edch_mr1     core reset   1,345 224     20    1      0.903  0.300  670    0.826
edch_mr1     AXI reset    113   18      3     2      0.374  0.314  72     0.364
mr1          RESET_B ties 3,944 736     21    3
edch_mr1     RESET_B ties 4,310 897     39    3
============ ============ ===== ======= ===== ====== ====== ====== ====== ==========

The base's core reset has 239 ``buf_1`` and 3 ``buf_2``, the final drop's 209 ``buf_1`` and 15 ``buf_2``, and the
AXI resets are all ``buf_1`` (with 7 ``inv_1`` in the final drop). The mr1 core reset's pins by depth, as
``levels:pins``, from ``reset_nets.txt``::

  core reset    1:2  2:38  3:111  4:218  5:213  6:139  7:117  8:82  9:66  10:64  11:52  12:46  13:54  14:30
                15:34  16:17  17:11  18:5  19:8

What we found
=============

**Power.** Of mr1's 20.1 mW of logic, the layout's own buffers on data nets draw 0.70 mW (slew 0.29, fanout
0.25, setup 0.12, hold 0.05) and the port buffers 0.08 mW. The scan-enable, reset and tie trees and the 1,856
SRAM tie cells draw nothing at the workload, because their nets do not switch. Halving the data-net buffers is
therefore worth about 0.35 mW. The flops (11.7 mW) and the clock-tree buffers (6.3 mW)
hold 89% of the logic power.

**Data-net buffers.** Of mr1's 4,458, 2,638 first appear in global placement, where the timing-driven repair
took out 3,215 buffers and inverters that synthesis had put on data nets and built its own (the placement log
puts that repair at 6.6% more cell area). Detailed placement adds 1,101 (582 setup, 327 fanout, 183 slew, 9
hold), the repair after the clock tree 72, global routing's repair 432 (290 fanout, 141 hold), and the two ECO
hold passes 215. Counted against the netlist before layout, the net gain is 1,243. They are mostly ``buf_1``
(2,782) and ``inv_1`` (1,352). The final drop has 4,624 in all, 2,860 of them from global placement, and 3,589
were taken out of its synthesized netlist.

**Tie nets.** Synthesis ties the ``RESET_B`` pin of every flop without a reset (3,944 in the base, 4,310 in the
final drop) to one tie-high cell. Global placement's repair treats that net as a fanout fault and builds a tree
under it, which ends with 736 buffers and inverters (897 in the final drop), up to 21 and 39 levels deep. Detailed placement
then adds 1,856 tie cells at the SRAMs' constant pins. These nets never switch, so they cost area but no power.
We leave them out of the data-net count, which is the stricter reading of the target: with them the base's figure
would be 5,194 and the final drop's 5,521. The low-power target is therefore at most 2,229 buffers and inverters on
data nets for the base and 2,312 for the final drop.

**Reset trees.** Each synchronized reset is spread by the same repair as the data nets, not by a tree of its own,
so it is deep and made of the weakest buffer. The mr1 core reset reaches 1,307 pins through 242 buffers, all but
three ``buf_1``, up to 19 levels deep, and 41 pins sit 16 levels or deeper. No run of single-fanout buffers is
longer than 4 (1 in the final drop), so the release notes' "string of 16 single-drive buffers" is the depth of
this tree of ``buf_1`` cells rather than a chain of single loads. The worst pins are where a ``buf_1`` drives a
long wire across units. In mr1, ``rebuffer6253`` drives five reset pins in the chip regenerator, the accumulator
and the slot sequencer (0.658 ns), and in edch_mr1 ``load_slew9954`` drives six in the chip regenerator (0.903
ns). About half the reset pins (647 of 1,420 in mr1, 742 of 1,458 in edch_mr1) are over 0.3 ns.

**Scan enable.** The scan-enable tree is 1.50 times the fewest in the base and 1.27 in the final drop, and 484 of
its cells are inverters, which come in pairs.

What was not checked
====================

- The fanout and slew split of global placement's repair is inferred from the load count before layout, since
  that repair names every buffer alike.
- The slews come from the sign-off's SPEF read into the layout tool. We compared one pin of each metal revision
  with the sign-off's own timer on the same database and SPEF: 0.659 ns against 0.658 (mr1) and 0.904 against
  0.903 (edch_mr1). The flow's own extraction reads about 8% lower (last column above), because the sign-off
  scales capacitance by 1.12 and adds via resistance.
- The tie nets' slews are left out. Those pins never switch, and the timer gives them no real edge.
- Cells are put in units by name. The 1,856 SRAM tie cells carry their unit's name and are counted there.
- Power is at the typical corner over the workload only, as the sign-off reports it.

Power budget
============

The logic of mr1 draws 20.15 mW (edch_mr1 21.52 mW), so the 10% target is 2.0 mW (2.2 mW). The flops and the
clock trees hold 18 mW of it, so the savings must come from clocking fewer flops and from cheaper trees. Each change
below is kept or dropped by the milliwatts that we expect from it. The expectations come from the tables above and,
for the gates, from the per-bit power of gated and free-running flops (about 0.3 and 3.1 uW at the workload).

========================================== ======== ======== =====================================================
Change                                     Expected Kept     Reason
                                           (mW)
========================================== ======== ======== =====================================================
Clock gates on rarely loaded registers     2.7      yes      931 flops on the free clock load in under a tenth of
(RTL)                                                        the cycles: read registers, slot copies, counters,
                                                             output and packing stages
Clock trees for power                      1.0      yes      1,113 leaves for 5,247 flops (4.7 each); leaves of
                                                             up to 150 um with 8 flops and a 0.10 ns slew aim
                                                             should save a fifth of the tree's 6.3 mW
Clock leaves shrunk behind the new gates   0.3      yes      comes with the gates: the gated leaves switch rarely
Repair cut at its causes                   0.1      yes      for the cell targets; the data-net buffers draw only
                                                             0.70 mW in all
Designed reset and scan-enable trees       0        yes      for the targets; these nets do not switch at the
                                                             workload
Operand isolation                          under    dropped  the combinational logic draws 2.0 mW, and the
                                           0.2               units' own gates already stop it outside passes
Register duplication                       0        dropped  no setup path needs it (+1.7 ns in mr1)
========================================== ======== ======== =====================================================

The budget adds up to about 4.1 mW of logic power (20%) in each revision. We set the goals of the low-power
configurations at 18% below metal revision 1 (16.5 mW for the base, 17.6 mW for the final drop), which leaves a
fifth of the budget for what the trees and repair give back, and the total no higher than metal revision 1's.


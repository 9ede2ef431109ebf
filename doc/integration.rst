=================================
Quinag-PIC chip integration notes
=================================

``quinag_pic`` removes each uplink user's DPCCH from the samples of one receive antenna, so that the data
demodulators see cleaner samples. It is a flat hard block in IHP SG13G2 with eight SRAMs, clocked at 90 MHz, on a die
of 2,628.48 x 1,324.26 um. It comes in two revisions: the base, which regenerates the DPCCH alone, and the final drop,
which adds E-DPCCH regeneration. Both share one outline, one pin order, one macro placement and one power grid, so the
chip can take either without a change to its floorplan, wiring or grid. The final drop's sign-off compared its
outline, pins and pin order with the base's routed layout and found no change (run r15). Everything below holds for
both revisions unless a table lists them apart.

Placement
=========

The chip places two instances, one per receive antenna. Each has its own sample, tap and decided-bit ports, its own
AXI4-Lite slave with 12-bit addresses (a 4 KB window each) and its own interrupt. Both take the same ``clk`` and the
same ``axi_aclk``.

The block is laid out in orientation N, with its signal pins on all four edges:

====== ==== ====== ====================== ======================================== ==================================
Edge   Pins Layer  Pin centres (um)       Ports                                    Faces
====== ==== ====== ====================== ======================================== ==================================
West   19   Metal3 y 422.52 to 643.44     ``rx_*``                                 The antenna's sample source
East   18   Metal3 y 798.00 to 812.28     ``cln_*``                                The adjacent demodulator
North  62   Metal2 x 1,624.80 to 1,907.04 ``tap_*``, ``dec_*``                     The channel estimator and the
                                                                                   control decoder
South  129  Metal2 x 1,426.08 to 1,907.04 ``s_axi_*``, ``irq``, ``clk``,           The AXI4-Lite fabric, the clock
                                          ``axi_aclk``, ``rst_n``,                 generator, the resets and test
                                          ``axi_aresetn``, ``test_mode``,
                                          ``scan_en``, ``scan_in``, ``scan_out``
====== ==== ====== ====================== ======================================== ==================================

The sides and counts are those that the floorplan check's pin rule (``scripts/check_floorplan.py --only pins``) reports
on the routed DEF of each build, and the centres are read from the same DEFs. They are in the block's DEF coordinates,
where the die runs from (0, 1.26) to (2,628.48, 1,325.52) um, and the two revisions agree pin for pin. Within an edge
the pins are not in bus order (``rx_q[7]`` stands next to ``rx_i[5]``, for example), so the chip takes the order from
the views. The 5.5 ns budget of the tap and decided-bit ports leaves room for an estimator and a decoder across the die,
while the 4.4 ns of the cleaned samples suits a demodulator next to the east edge (Port budgets).

An instance may also be mirrored. Mirrored about its vertical axis (FN), it takes samples on the east edge and sends
cleaned samples out on the west, and the pin order along the north and south edges reverses. Mirrored about its
horizontal axis (FS), the north and south groups change edges, and the pin order along the west and east edges
reverses. In either mirror the TopMetal1 supply straps still run upright, at mirrored positions, so the horizontal
TopMetal2 grid of the Power section still crosses every one of them. A quarter turn would lay the straps parallel to
that grid, so the block is not turned by 90 degrees unless the chip's grid above it turns too.

The block routes its signals on Metal1 to Metal5 and its supply straps on TopMetal1, and nothing of it lies on
TopMetal2 (the floorplan check's layer rule on both routed DEFs). The chip places no cells inside the outline and
routes over the block on TopMetal2 only, where its own grid straps run as well.

Clocks
======

``clk`` is the 90 MHz core clock (11.111 ns). ``axi_aclk`` carries the chip's divide-by-two of that clock (22.222 ns),
and the same clock feeds both instances. Its rising edges coincide with every other rising edge of ``clk`` at the
block's pins, and the block neither divides nor re-times it. The functional constraints declare ``axi_clk`` as
generated from the ``clk`` port and divided by two, so the two are timed as one family and every path between them
is a single-cycle path of 11.111 ns. The generated clock has no latency of its own ahead of its pin, which means that
the constraints take the two edges as reaching the two pins at the same instant. Every path, inside one clock or
between the two, is checked with 0.33 ns of setup uncertainty and 0.05 ns of hold uncertainty, on top of early and
late derates of 0.95 and 1.05 on cells and nets.

The chip must therefore bring each rising edge of ``axi_aclk`` to its pin within 0.05 ns of the coinciding rising edge
of ``clk`` at its pin, either way round, with any jitter between the two included. That 0.05 ns is all that the
constraints set aside for it. The routed crossings have somewhat more. After the 0.05 ns is taken, the worst hold slack
between the two clocks at the fast corner is +0.184 ns from ``axi_clk`` to ``clk`` and +0.227 ns from ``clk`` to
``axi_clk`` in run r11, and +0.177 and +0.178 ns in run r15 (sign-off's path tables of those runs). Setup between them
has over 7.5 ns at the slow corner in both. Both clocks must keep running while either reset is asserted.

Inside the block each clock has its own tree. The table gives the latency from the edge at the clock pin to the flops
and to the SRAM clock pins, in ns and midway between early and late arrival, as the timing sessions of ``make views``
report it on each revision's final layout with its extracted wires (``clock_tree_CORNER.txt`` beside the views,
release 1.1, run r23). These sessions apply no derate and take an ideal edge at the clock pin, as the Liberty views do, whose clock-tree arcs give
the same spread. The SRAM clock pins are fed ahead of the flops on purpose, to buy read setup and input hold at the
macros (specification, SRAM timing). They take no part in the port timing.

=========== ======= ====================== ====================== ============== =================
Clock       Corner  Flops, base            Flops, final drop      SRAMs, base    SRAMs, final drop
                    mean (min to max)      mean (min to max)      min to max     min to max
=========== ======= ====================== ====================== ============== =================
``clk``     slow    1.648 (1.571 to 1.705) 1.624 (1.555 to 1.684) 0.529 to 0.594 0.533 to 0.605
``clk``     typical 1.079 (1.026 to 1.118) 1.063 (1.014 to 1.101) 0.362 to 0.429 0.364 to 0.437
``clk``     fast    0.750 (0.718 to 0.788) 0.737 (0.710 to 0.771) 0.267 to 0.331 0.268 to 0.338
``axi_clk`` slow    1.905 (1.899 to 1.911) 1.880 (1.877 to 1.882) none           none
``axi_clk`` typical 1.198 (1.195 to 1.201) 1.182 (1.180 to 1.184) none           none
``axi_clk`` fast    0.819 (0.818 to 0.821) 0.808 (0.807 to 0.810) none           none
=========== ======= ====================== ====================== ============== =================

The block's own constraints time the trees with the 0.95 and 1.05 derates and a driven clock pin, so the flow's
report and sign-off's own extraction read somewhat more at the slow corner, and sign-off counts the port budgets from
its own figures. In release 1.1 the two revisions' trees differ by 0.03 ns at most, the final drop's being the
shorter, so a chip that balances to one revision has that much less margin with the other. The AXI tree's delay
buffers come in steps of about 0.25 ns, and its registers take the edge 0.26 ns after the core registers' mean at
the slow corner (0.07 ns at the fast corner), which the transfers between the domains have room for.

In scan shift the tester drives both clock ports with its one 40 ns (25 MHz) clock. The shift constraints declare
``axi_clk`` as ``clk`` divided by one, so the two pins again take the same edge.

Resets
======

Each domain has its own active-low reset pin on the south edge, ``rst_n`` for the core domain (``clk``) and
``axi_aresetn`` for the bus domain (``axi_clk``). Each pin is sampled by a two-flop synchronizer on its own clock, so
the internal reset asserts and releases on that clock's edge, two edges after the pin changes, and every reset event
inside the block is a timed path. The synchronizer flops have no reset of their own, so a reset acts only while its
clock runs, at power-up too. The pin may change at any time relative to either clock. Its wire to the first
synchronizer flop is bounded at 5 ns and has no hold check.

====================== ============================================ ===============================================
Reset                  Minimum length                               Source
====================== ============================================ ===============================================
``rst_n`` alone        4 rising edges of ``clk`` (44.4 ns)          Specification, Resets
``axi_aresetn`` alone  2 rising edges of ``axi_clk`` (44.4 ns)      Specification, Resets
Both together          Each pin its own minimum, in either order.   The specification gives no joint figure. The
                       Holding both low over the same 4 ``clk``     RTL has two independent synchronizers (module
                       edges meets both                             ``reset_sync``, instantiated once per domain at
                                                                    the top level), and the testbench's ``resets``
                                                                    run holds both low together for exactly that
                                                                    long
====================== ============================================ ===============================================

Four core cycles make sure that the bus domain, which samples the core's reset state on every ``axi_clk`` edge, sees
every core reset, so that it can close a transfer that the core dropped. A reset of one domain alone does this
(specification, Resets, which also gives each cycle of a register transfer that a reset cuts):

================== ================================================== ==================================================
Item               Core reset alone (``rst_n``)                       AXI reset alone (``axi_aresetn``)
================== ================================================== ==================================================
Registers          Every core-domain flop is reset: the position and  Every bus-domain flop is reset: the slave,
                   slot counters, the frame timing, the user enable   ``IRQ_STATUS``, ``IRQ_ENABLE`` and ``irq``. The
                   and state-valid bits, the pilot table, the         core's registers keep their values
                   counters and every pipeline, and in the final
                   drop the E-DCH valid flags
Tables and SRAMs   Contents are kept and treated as stale. No         Untouched, and the core keeps cleaning
                   user's state is valid, and the first user of each
                   window writes the banks instead of adding
Inputs             No sample, tap or decided bit is accepted while    The ready outputs stay low, so no access is
                   the internal reset is asserted. One in the first   accepted. They may rise from the first
                   cycle after it is accepted                         ``axi_clk`` edge after the release
Outputs            ``cln_valid`` is low and ``cln_*`` are 0 until     Every ready, ``s_axi_bvalid``, ``s_axi_rvalid``
                   10,240 samples have been accepted from the first   and ``irq`` are low, and responses and read data
                   slot start after the release                       are 0
Other domain       Bus-domain registers answer as usual, and          The core runs on. Its events during the reset
                   ``STATUS.CORE_RESET`` reads 1. Core registers and  are not recorded in ``IRQ_STATUS``, while its
                   the user table answer SLVERR with read data 0 at   counters still count them
                   once, until one ``clk`` cycle after the core's
                   release. A core reset raises no event
Transfer under way Answered SLVERR unless the slave saw the core's    A write that the core has captured completes in
                   acknowledge first. A user-table write is made      full, and the master gets no response
                   whole or not at all, and no other word changes
================== ================================================== ==================================================

The block has no register that resets either domain. ``STATUS.CORE_RESET`` (``0x008``, bit 0) only reports that the
core is in reset. After a core reset software writes ``USER_ENABLE0``, ``USER_ENABLE1`` and the pilot table again,
since they are back at their reset values, while the user table keeps its words.

In test mode both synchronizers are bypassed, and the pins reach the reset of every flop directly. That path is
bounded at 20 ns, and the tester holds both pins inactive while it shifts.

Port budgets
============

Each budget is the time that the chip takes outside the block, measured at the block's pin: after the clock edge for
an input, and before the next edge for an output. The edge is the one that reaches the block's registers, taken as the
mean arrival of the port's clock over them at each corner (specification, Port timing), so the budgets do not count
from the edge at the clock pin. The two differ by the insertion delay in Clocks. The port registers sit close to that
mean, within 0.081 ns on ``clk`` and 0.005 ns on ``axi_clk`` at the slow corner in run r11, and within 0.055 ns on
``clk`` in run r15. The simplest way to use the budgets is to balance the block's registers with the chip's own. The
chip's tree then reaches the block's clock pins earlier than its own flops by the block's insertion delay, and the
budgets count from the chip's own clock edge.

Inside the block each functional port meets its first register within 150 um of the pin, through the pin buffer
(and, for the bus inputs, the slave's capture and handshake gates), so the block's share of each port path is short
and alike across an interface. The Liberty views give each port's setup and clock-to-output against the clock pin.

Every minimum is 0.0 ns, so data at an input pin must not change before the edge reaches the block's registers. The
figures are in ns. Every input, clocks and resets included, is taken as driven by an ``sg13g2_buf_4``, and every
output is loaded with 10 fF.

=========================== ====== =========== === ============= ======== ============= =========
Ports                       Edge   Clock       Dir Func max      Func min Shift max     Shift min
=========================== ====== =========== === ============= ======== ============= =========
``rx_*``                    West   ``clk``     in  5.0           0.0      10.0          0.0
``tap_*``                   North  ``clk``     in  5.5           0.0      10.0          0.0
``dec_*``                   North  ``clk``     in  5.5           0.0      10.0          0.0
``cln_*``                   East   ``clk``     out 4.4           0.0      10.0          0.0
``s_axi_*`` inputs          South  ``axi_clk`` in  9.0           0.0      10.0          0.0
``s_axi_*`` outputs         South  ``axi_clk`` out 9.0           0.0      10.0          0.0
``irq``                     South  ``axi_clk`` out 9.0           0.0      10.0          0.0
``scan_in``                 South  ``clk``     in  1.0           0.0      10.0          0.0
``scan_out``                South  ``clk``     out 1.0           0.0      10.0          0.0
``test_mode``, ``scan_en``  South  none        in  held at 0              held at 1
``rst_n``, ``axi_aresetn``  South  none        in  bound 5.0     no hold  bound 20.0    no hold
``clk``                     South              in  period 11.111          period 40.0
``axi_aclk``                South              in  period 22.222          period 40.0
=========================== ====== =========== === ============= ======== ============= =========

The functional budgets of the data and AXI ports are the block's sign-off limits. The limits set no figure of their
own for the scan, test, reset and clock ports or for shift mode, so those figures come from the constraints. In shift
mode they are the tester's timing, with inputs launched up to 10 ns after its edge and outputs sampled 10 ns before
the next. In functional mode the idle scan ports get a nominal 1 ns outside the block. The reset pins have no clock
relation, so they get a maximum delay instead of a budget, to the first synchronizer flop in functional mode and to
every flop's reset through the bypass in shift mode.

Power
=====

The block's grid ends on TopMetal1. Its supply pins are upright TopMetal1 straps, 2.2 um wide, that run the full
height of the core from y = 11.12 um to y = 1,315.66 um. They alternate VSS and VDD every 37.8 um, the first (VSS)
centred at x = 23.68 um and the last (VSS) at x = 2,594.08 um, 35 VSS and 34 VDD straps in all. Below them the grid
has Metal1 rails in every row and Metal5 straps over the SRAMs. Nothing of the block lies on TopMetal2.

The block expects the chip's grid on TopMetal2 above it, as follows. The drop analysis of the block's sign-off
assumes exactly this grid.

================================ =====================================================================
Item                             Value
================================ =====================================================================
Layer and direction              TopMetal2, horizontal
Width                            10 um
Pitch                            150 um for each net, VDD and VSS interleaved 75 um apart
VDD strap centres                y = 80, 230, ..., 1,280 um (9 straps)
VSS strap centres                y = 155, 305, ..., 1,205 um (8 straps)
Connection                       TopVia2 arrays wherever a strap crosses a TopMetal1 strap of its own net
Crossings                        306 on VDD, 280 on VSS
================================ =====================================================================

Coordinates in this section are in the frame of the block's routed DEF and GDS, in which the die runs from
(0, 1.26) to (2,628.48, 1,325.52) um. The abstract and the views GDS are in the die's own frame instead, with the
origin at the die's lower-left corner, which is also an instance's placement point (Views). A height y given here is
therefore y - 1.26 um above the placement point. The chip may place the straps at another offset, or closer
together, as long as every TopMetal1 strap is joined at least at these heights. A sparser grid raises the block's
drop.

Sign-off feeds each rail at these crossings (the points are written by ``scripts/power_sources.py`` from the routed
DEF, and ``make power-sources`` checks that the configuration holds the current ones). The static drop inside the
block is then 0.073% on VDD and 0.055% on VSS at 43.0 mW, the sign-off's workload at the typical corner, against the
block's share of 3% per rail (``runs/r11_signoff.rst``). The drop of the chip's own grid and package comes on top and
is the chip's to budget.

Scan
====

Every flop is a scan flop on one of eight chains, which the layout stitches after placement. Chain ``n`` runs from
``scan_in[n]`` to ``scan_out[n]``, all on the south edge. Chain 0 holds the 115 flops on ``axi_aclk`` and chains 1 to
7 share the flops on ``clk``, so no chain mixes the two clocks and no lockup latch is needed. The SRAMs are on no
chain. The lengths come from the stitching report of each build (``reports/scan_chains.tsv`` of the builds that runs
r11 and r15 judged):

===== ============ ============ ==================
Chain Clock port   Base (flops) Final drop (flops)
===== ============ ============ ==================
0     ``axi_aclk`` 115          115
1     ``clk``      750          808
2     ``clk``      750          808
3     ``clk``      750          808
4     ``clk``      751          809
5     ``clk``      750          808
6     ``clk``      750          808
7     ``clk``      746          802
Total              5,362        5,766
===== ============ ============ ==================

The chains are not the same length in the two revisions. The final drop has 404 more flops on ``clk``, so each
``clk`` chain is 56 to 58 flops longer, and a test program written for one revision does not fit the other.

``test_mode`` bypasses both reset synchronizers, so that ``rst_n`` and ``axi_aresetn`` reach the reset of every flop
directly and the tester controls reset. It does nothing else. ``scan_en`` selects the scan input of every flop and
holds every clock gate open through the gate's scan-enable input. In functional use the chip ties both to 0, which is
how the functional constraints take them.

In shift mode (``test_mode`` = 1, ``scan_en`` = 1) the tester drives both clock ports with the same 40 ns (25 MHz)
clock, launches every input up to 10 ns after its edge, samples every output 10 ns before the next one and holds both
resets inactive. Capture (``test_mode`` = 1, ``scan_en`` = 0) is not a mode of the block's constraints, so its timing
is not checked as such.

``make scanshift`` shifts a pattern through every chain of the routed netlist in the simulator at 40 ns, and
``make scanshift-fails`` shows that the same bench fails a copy with one chain broken. With ``REVISION=edch`` both
run on the final drop. On the builds of runs r11 and r15 all eight chains passed, in 879 and 937 shifts.

The floorplan check's scan rule reads the same chains from the layout. It follows each chain from ``scan_in[n]`` through
the flops to ``scan_out[n]``, across any buffers and inverters that repair put between two flops, and fails a chain that
forks, ends at another port, mixes clocks or passes an odd number of inverters between two flops. Spare flops, whose
outputs are open and whose inputs are tied, belong to no chain and are left out. ``make check-floorplan`` runs the rule
on the placed DEF in CI. In sign-off, ``make check-floorplan-final`` runs it on the final DEF of each revision, where
every chain must also match the stitching table flop for flop, and ``make check-floorplan-scan-fails`` shows that it
rejects copies of that DEF in which chain 5 skips a flop or gains a single inverter.

Antennas at the ports
=====================

The flow repairs antennas after global routing and timing repair. It inserts ``sg13g2_antennanp`` diodes wherever a
net breaks the kit's ratio with a 30% margin, routes again, and checks the nets after global routing and once more on
the detail-routed layout with its fill. Both builds end with no antenna violation in the flow's own check, and
sign-off's antenna check finds no net that breaks a rule. In release 1.0 the repair placed 27 diodes in each
revision, all on long input nets between the pin and a register far inside. With the port registers at their pins
(specification, Port registers) the port nets are short, and release 1.1 has one diode in the base, on an internal
net, and none in the final drop (run r23).

The block's LEF abstract carries the antenna figures of every signal pin, as the layout tool computes them on the
routed block: the partial metal and cut areas of the wires inside, the gate area behind each input
(``ANTENNAGATEAREA``), the diffusion area of the driver or diode on the net (``ANTENNADIFFAREA``) and the ratio
already reached inside (``ANTENNAMAXAREACAR``). The chip's antenna check therefore counts the block's side of each
net that crosses its edge, and the chip repairs a failing net on its own side, with an ``sg13g2_antennanp`` diode
beside the block's pin for a net that drives a block input. The diodes inside the block differ between the
revisions, so the chip checks its nets against the view of the revision that it takes.

Choosing a revision
===================

The two revisions are interchangeable on the chip, since outline, pins, pin order, macros and grid are the same and
the final drop's sign-off holds them to the base (run r15). Software and the decoder tell them apart as follows:

================================== ============================== ==================================================
Item                               Base                           Final drop
================================== ============================== ==================================================
``PARAMETERS`` (``0x004``) bit 12  0                              1
``dec_bits[9:2]``                  Not read                       Read with ``dec_field`` = 3 and ``dec_slot`` = 2
Decided-bit code 3                 Ignored                        The subframe's E-DCH decision
                                                                  ``{happy, rsn[1:0], e_tfci[6:0]}``, written to
                                                                  record 2, which sets the user's valid flag
User table word 0, bits [51:42]    Reserved, written 0            ``beta_ec`` in [50:42] and ``edch_enable`` in [51]
``EDCH_VALID0``, ``EDCH_VALID1``   Answered SLVERR                The users' E-DCH valid flags, at ``0x124`` and
                                                                  ``0x128``
Sign-off                           SIGNOFF OPEN in run r17: the   SIGNOFF OPEN in runs r15 and r17: the same
                                   mutation draw, 25 of 30        mutation draw, 25 of 30 against a bar of 26, is
                                   against 26, is a listed miss   a listed miss. Every other check passes
                                   (SIGNOFF PASS with 26 of 30
                                   in run r11)
Cells after synthesis              30,991 (run r11)               35,280 (run r15)
Utilization of the outline         49.26%                         54.47%
Power, workload, typical corner    43.0 mW (run r11)              45.2 mW (run r15)
Clock insertion and scan chains    See Clocks and Scan            See Clocks and Scan
================================== ============================== ==================================================

The utilization is that of each build's scan-inserted netlist, from its floorplan report. Software reads bit 12 of
``PARAMETERS`` after reset and takes the final drop's path only when it reads 1. On the final drop it sets
``beta_ec`` and ``edch_enable`` in word 0 of every user whose E-DPCCH is to be removed. Software written for the
base's reservation must move these fields, because the final drop widened ``beta_ec`` to nine bits and moved the
enable from bit 50 to bit 51 (interface, User table). Nothing else in the register map, the interrupts or the other
user-table words changes. With ``edch_enable`` clear for every user the final drop cleans as the base does. Nine of
the base's eleven testbench runs pass on it with only the revision bit expected, and the other two differ only in the
code 3 write and the register at ``0x124`` (run r13).

The decoder writes a subframe's decision as one code 3 field with ``dec_slot`` = 2, within the window that the
specification gives (section Final drop: E-DPCCH). The base ignores that write, so one decoder serves either
revision. Codes 4 and 5 are ignored by both.

Metal revision 1
================

Metal revision 1 adds ``CONTROL`` at ``0x12C``, whose bit ``CANCEL_OFF`` stops the cleaning of whole slots while
every user's state runs on (specification, "Metal revision 1: cancellation off"), to both revisions in the metal
layers alone. It was built as ``REVISION=mr1`` from the base and ``REVISION=edch_mr1`` from the final drop, on each
one's release 1.1 routed database; its scripts stay in the tree and run at commit ``543ae1c`` (README). Outline, pins, pin order, cells and their places, the fill cells, and every layer
below Metal1 and above Metal3 stay as released, so a chip that holds release 1.1's base-layer masks of either
revision needs new masks for these layers alone:

============ ============================ ============================
Mask         Base: polygons of the XOR    Final drop: polygons of the
             (shapes that differ)         XOR (shapes that differ)
============ ============================ ============================
Via1         83                           78
Metal2       589 (1,838)                  473 (1,604)
Via2         521                          523
Metal3       331 (904)                    304 (964)
============ ============================ ============================

``make REVISION=mr1 mask-list`` (or ``edch_mr1``) at that commit writes this list from the two GDS files
(``reports/masks.txt``). It fails where a base layer, a cell's place or any layer from Via3 up differs, and
``make mask-list-fails`` shows that it rejects a copy with one cell moved by a site. Metal1 does not change: the new
vias' Metal1 lies on the cells' own pins.

Software tells the layouts apart by ``PARAMETERS`` [15:13], the metal revision: 0 on release 1.1's layouts and 1 on
metal revision 1's. Bit 12 still gives the revision. ``CONTROL`` answers SLVERR on release 1.1's layouts. The views
of a changed revision have the same LEF abstract and pin order as its release (``make views`` checks both), and the
same clock ports, resets and port budgets. Two scan chains of each revision are one flop longer, since the two new
flops joined them by metal:

============ ======================== ========================
Chain        Base                     Final drop
============ ======================== ========================
3            751 (was 750)            808
4            750                      810 (was 809)
5            752 (was 751)            808
6            750                      809 (was 808)
============ ======================== ========================

A test program must take the new chain lengths, which the changed build's ``reports/scan_chains.tsv`` lists. The
netlist view holds the used spares wired in (``eco_spares.tsv`` of the build names them) and the others as before.

Low-power layouts
=================

The low-power layouts carry metal revision 1's function, with three mends, on a full new mask set: ``REVISION=lp`` for the base and
``REVISION=edch_lp`` for the final drop (specification, "Low-power layouts"). They keep release 1.1's outline, pin
shapes and pin order, macro places and supply grid, so a chip places and feeds them as any other layout of the
block, with the same clock ports, resets and port budgets. Inside, every cell is placed and routed anew: 33 new
clock gates stop 931 rarely loaded flops, the clock trees are built for power, and the resets and scan enable have
trees of their own.

================== =================== ===================== =====================================
Layout             Function            Masks                 ``PARAMETERS`` [15:13], bit 12
================== =================== ===================== =====================================
base, edch         release 1.1         full set              0, revision
mr1, edch_mr1      metal revision 1    Via1 to Metal3 new    1, revision
lp, edch_lp        mr1, three mends    full set              1, revision
================== =================== ===================== =====================================

``PARAMETERS`` reads the same on a low-power layout as on metal revision 1 of the same revision; the chip's own
identification tells the mask sets apart. Only the low-power layouts carry three mends of the behaviour at the ports
(``eco/lp/rtl_mends.patch``); release 1.1's layouts and metal revision 1's keep the faults, and software for those
allows for them:

========================================== =========================================== ==========================
Low-power layouts, as specified            Release 1.1 and metal revision 1            Software on those
========================================== =========================================== ==========================
The commit that samples a user's enable    A ``USER_ENABLE`` write that disables a     Disable a user only where
bit as 0 clears its state-valid bit, so    user clears the bit at once, so the rest    losing the committed
the committed slot keeps the user          of the committed slot loses the user        slot's window 1 is
                                           (window 1 of a slot whose wait is under     acceptable
                                           way is left uncleaned of it)
A commit before the first slot end after   It sets ``TIMING``; an estimator that runs  Clear ``TIMING`` after a
a reset is ignored and sets nothing        through a core reset alone normally raises  core reset once the first
                                           it                                          ``SLOT_DONE`` is seen
The first core access after an AXI reset   With ``axi_aresetn`` low for two or three   Hold ``axi_aresetn`` low
alone waits for an access that the reset   edges, a cut user-table access that the     for at least four
cut (up to three ``axi_clk`` cycles)       table port holds 9 ``clk`` cycles or more   ``axi_clk`` edges
                                           can hand its answer to the next access,
                                           whose write is then lost
========================================== =========================================== ==========================

A chip that moves from metal revision 1 to a low-power layout takes these from its views, which ``make views``
writes for both low-power layouts: the clock insertion delay (clock latency tables of the views), the scan chains,
whose order and lengths are new (``reports/scan_chains.tsv`` of each build), and the netlist, SPEF and Liberty
views. The LEF abstract has the same pins, in the same places, and its own obstructions and antenna figures.
``make views`` checks the pin order against the base's.


Views
=====

``make views`` builds the chip's views of both revisions from their final databases, the base's under
``build/views/`` and the final drop's under ``build/edch/views/``. None of them is committed. Each folder holds the
same files, for a cell named ``quinag_pic`` in both revisions:

============================== ==================================================================================
File                           Content
============================== ==================================================================================
``quinag_pic.gds``             The routed layout with the kit's cells and SRAMs, top cell ``quinag_pic``, in the
                               die's frame
``quinag_pic.lef``             Abstract in the die's frame: outline, signal pins on Metal2 and Metal3, the
                               TopMetal1 supply straps as pins, antenna figures, and obstructions on Metal1 to
                               TopMetal1 that leave the supply straps open from above and TopMetal2 free
``quinag_pic.v``               Final netlist with the scan chains, the clock trees, the repair cells and the 316
                               spare cells (``spare_*``, inputs tied, outputs open), which the chip's tools must
                               keep
``quinag_pic_CORNER.lib``      Timing model at the slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
                               (1.32 V, -40 C) corners, functional mode, library ``quinag_pic_REVISION_CORNER``
``quinag_pic_CORNER.spef``     Parasitics of the routed wires
``quinag_pic_func.sdc``        The block's constraints of each mode, written out with the port budgets resolved
``quinag_pic_shift.sdc``       against the block's registers
``quinag_pic.pins.tsv``        Pin order: each pin's edge, place along the edge, layer, centre and size
``clock_tree_CORNER.txt``      Clock latency at the flops and SRAM clock pins (Clocks)
============================== ==================================================================================

The routed DEF and GDS keep the layout tool's frame, in which the die starts 1.26 um above the origin, because the
floorplan snaps the core to the row grid. The abstract and the views GDS are both moved down by the die's lower-left
corner, read from the final DEF, so that in both the die runs from (0, 0) to (2,628.48, 1,324.26) um. The
abstract's outline is the die, its ORIGIN and FOREIGN offset are 0 0, and the placement point of an instance is
both the die's lower-left corner and the origin of the GDS cell, in every orientation. A pin at height y in the
routed DEF (Placement, Power and the pin order file) is at y - 1.26 um in the abstract and the views GDS. We move the
views rather than give the offset with ORIGIN and FOREIGN because readers differ on those. OpenROAD placed an
abstract in the DEF's frame with ``ORIGIN 0 -1.26`` correctly, but KLayout placed the GDS cell that FOREIGN names
1.26 um (offset 0 0) or 2.52 um (offset 0 -1.26) away from the outline, and in the opposite direction when the
instance is mirrored (FS).

The kit's extraction rules hold a single model, so the three SPEF files come from one extraction and are
the same, as in the block's sign-off; the corners differ in their cells. The Liberty views carry the clock-tree
latency as arcs of the clock pins, setup and hold at the inputs and clock-to-output at the outputs, without the
block's derates and uncertainty, which the chip applies at its own level.

Each Liberty view is written in a timing session of its own, since a session with several corners loaded gives the
fast view the slow corner's clock-to-output. A check then times 13 ports (eight inputs and five outputs of both
clocks) on the routed block and on a netlist that holds the view alone, at the same corner and with the same port
drive and load, and compares setup, hold and clock-to-output. The view must agree within 20 ps or 2%, whichever is
larger. All 26 figures agreed within 10 ps at each corner in both revisions (run r18), and the check rejects the slow
view against the block timed at the fast corner (clock-to-output 2.98 ns in the view against 1.33 ns in the block, for
``cln_i[0]``), as ``make views-check-fails`` shows.

``make pin-order-compare`` compares the two revisions' pin order files and fails on any difference of edge, order,
layer, place or size. They agree on all 228 signal pins and 69 supply straps (run r18). ``make pin-order-fails`` shows
that a copy of the base's DEF with ``cln_i[0]`` moved by two tracks along its edge is rejected. ``make views`` runs
both after building the views.

Each revision's abstract is also compared with its final DEF (``scripts/compare_abstract.py``). In the die's frame,
the outline must be the die, the ORIGIN and FOREIGN offset 0 0, every shape inside the outline, and every pin must
have exactly the DEF's shapes on the DEF's layers. The views GDS must hold the same pin shapes on the pin layers of
the kit's layer map, a label of each pin on one of its shapes, and the die as its boundary. ``make
abstract-check-fails`` shows that a copy of the abstract with every shape moved up by one Metal3 track (0.42 um) is
rejected.

=========================================
r26: what the metal fill does to timing
=========================================

The GDS gets its metal fill after routing (specification, "Fill"), but the fill is not in the DEF, so sign-off's
extraction, which reads the DEF, times the layout without it. With 61 ps of hold margin at the fast corner, we
measured once, on the base's release 1.1 layout, what the fill does to setup and hold.

Method
======

``scripts/fill_to_def.py`` reads the fill squares of Metal1 to Metal5 and TopMetal1 from the filled GDS (529,452
squares) and writes a copy of the DEF that holds them. The sign-off command's own slack check then timed each copy
in a scratch configuration that differs from ``signoff/quinag_pic.toml`` only in its DEF (``signoff run --only
slack``, four jobs, about four minutes each).

* As a DEF ``FILLS`` section the squares change nothing: the extraction skips them, and the parasitics equal the
  release's byte for byte but for their date.
* As special wiring of VSS they are extracted as grounded metal (834,471 wires against 305,019). Grounded fill
  overstates what floating fill adds to every net's capacitance, so it is an upper bound.

Results
=======

Functional mode, setup at the slow corner and hold at the fast corner, worst endpoint of each capture clock:

=========================== ================ ================== ================ ============= ===============
Case                        Setup ``clk``    Setup ``axi_clk``  Hold             Capacitance   Largest net
                                                                                               increase
=========================== ================ ================== ================ ============= ===============
Release DEF, no fill        +1.733 ns        +8.220 ns          +0.061 ns        443.9 pF
Fill as ``FILLS``           +1.733 ns        +8.220 ns          +0.061 ns        +0.0%         none
Metal1 to Metal4, grounded  +1.732 ns        +8.176 ns          +0.062 ns        +4.9%         +41.5 fF
All metal fill, grounded    +1.743 ns        +8.112 ns          +0.061 ns        +7.5%         +66.1 fF (+44%)
Bound (see below)           +1.650 ns or     +8.092 ns or more  +0.024 ns or
                            more                                more
=========================== ================ ================== ================ ============= ===============

The clock nets gain 12.8%, so the registers' clocks arrive 6 to 51 ps later at the fast corner. The worst ``clk``
setup path (a ring SRAM's read into its pin register) gains slack, because its capture clock moves later than the
SRAM's. ``axi_clk`` loses 108 ps on ``core_acknowledge`` to ``s_axi_rdata``, whose launch clock moves 89 ps later.
The worst hold endpoints are inputs, whose budgets count from the registers' mean clock arrival, so they barely
move; the largest hold loss, 34 ps, falls on the register transfers from the AXI slave to the register file,
which keep over 0.2 ns. In shift mode setup goes from +10.792 to +10.483 ns.

Error of the method
===================

A floating square can only lower a net's total capacitance against the grounded case, so each net's real increase
lies between none and the grounded figure. If the fill scales every net's increase alike, every figure lies between
the first and the fourth row. The bound row drops that assumption: each hold check loses at most its capture
clock's delay increase and each setup check at most its launch clock's and data path's, taken from the grounded
run with the 5% derate. Even then hold stays at +0.024 ns or more. Smaller limits: the extraction's pattern rules
are not quite monotonic (76 small nets came out up to 0.03 fF lower with fill), the coupling between fill and the
cells' or SRAMs' inner metal is missing in every row alike, Activ fill was left out (substrate-tied, outside the
cells, about 2.4% of the die), and no crosstalk analysis was run, here or in sign-off.

The fill does not eat the hold margin, so neither changed revision's layout needed a metal fix for it. Only the
base was measured, and no extraction with floating fill was run, since the extraction has no model for it.

=============================================
r02: first placement of the full design
=============================================

The scan-inserted netlist of commit ``3013b5d`` (31,022 cells, 5,362 scan flops, 69 clock gates) was placed on the
designed floorplan with ``make place``. The core is 2,608.32 x 1,304.10 um (die 2,628.48 x 1,324.26 um), which puts
the standard cells at 49.3% of the core area outside the macros at the floorplan and 50.5% after global placement.
Every channel that an SRAM pin edge faces is at least 100 um wide (ring band 272 um, bank 0 to tap table 100 um, user
table to bank 1 138 um, centre channel 314 um in the south tier and 512 um in the north tier).

Timing after detailed placement, ideal clocks::

    group worst_slack tns failing_endpoints
    clk 0.872 0.000 0
    axi_clk 5.906 0.000 0

The worst paths are the ring SRAM reads into their pin registers: 9.458 ns of access (the Liberty's 9.0 ns with the
5% late derate) plus one buffer. The plan's 1 ns clock advance on the SRAMs is applied at the clock tree and will
move that margin. The combiner's region has a mean placement density of 0.60 and a 90th percentile of 0.68 in the
first global placement, against the plan's expectation of about 60%.

Not judged here: hold, clock tree, routing congestion and parasitics. These come with the routed run.

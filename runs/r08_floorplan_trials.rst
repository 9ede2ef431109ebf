=====================================
r08: floorplan trials at global route
=====================================

r05 left 10,925 router markers on a global route with 13,687 tracks of overflow, most of it upright in the north
channel between ring SRAM 1 and bank 1. Placement showed why: the combiner (9,900 cells, 0.163 mm2, mostly the
history muxes) fills that 314 um channel, and its nets run upright there. Every trial below changed one thing against
the committed floorplan of ``517a6e9`` and was judged at global route, with the clock tree, repair and antenna steps as
the flow runs them. Each ran in a scratch copy with 2 to 4 threads, so a figure can move by some 20% between thread
counts. No trial went on to detailed routing except where noted.

The placer never reached the density we set. With 10 um halos, the 10 um edge gap and the cut rows, it reported
"Target density 0.52 is too low for the available free area" and spread the logic at a uniform 0.64. So the channels
are as full as the outline allows, and the trials could only move logic, not thin it.

===== ============================================================ ================ ============ ===============
Trial Change                                                       Overflow         Die over     Setup WNS, slow
                                                                   (tracks, final)  capacity     at global route
===== ============================================================ ================ ============ ===============
A     Bank 1 beside the ring SRAMs, north-east corner left free,   24,437           14%          n/a
      east channels capped at 35% cell density
V1    A with a target density of 0.52                              26,024           14%          +0.185
V3    A without the channel caps                                   65,385           26%          -0.390
V4    A with one site of padding on every combiner cell            24,624           15%          -2.583
V2    Committed floorplan, target density 0.52                     10,249           8%           +0.161
O1    Committed floorplan, east channels capped at 35%             28,547           13%          +0.666
O5    No gap between the macros and the core edge, capped channels 74,688           29%          -0.703
      at 100%
F1    Combiner fenced into the south centre and the junction       33,708           17%          +0.770
F2    Combiner fenced into the ring band east of x = 400 um        66,134           26%          +0.225
F4    Combiner fenced into the east half of the band               50,002           21%          -1.436
C1    North channel capped at 45% cell density                     84,529           24%          -0.462
C2    North channel capped at 35%                                  65,478           19%          -3.603
B0    North channel capped at 100% (no cap in effect)              117,354          26%          -5.377
B2    Committed floorplan, macros placed from the core's corner    8,808            9%           +0.003
E1    B2 with no gap between the macros and the core edge          10,094           8%           +0.232
E2    E1 with 10 um between neighbouring macros                    13,652           9%           -0.130
===== ============================================================ ================ ============ ===============

Three things came out of this. Moving bank 1 next to the rings takes away the north channel, but the combiner then
packs into the free corner, and the overflow doubles. Fencing the combiner anywhere squarer than the north channel is
worse, because the fence blocks the band or the centre for everything else. And every partial placement blockage
(``create_blockage -max_density``) made the route worse, whatever its limit, even at 100%, where B0 against B2 shows it
alone took the overflow from 8,808 to 117,354 tracks. The placer's own choice, with no caps and no fences, stays the
best, so the floorplan keeps the r05 arrangement.

B2 differs from the committed floorplan only in where the macros start. The script used to place them from the
nominal 10.08 um margin, but the core's lower edge lands on the row grid at 11.34 um, so the south macros sat 1.26 um
lower relative to the rows than the north ones and x was rounded rather than cut to the site. They are now placed from
the core's real corner and floored to the site and grid, which also lets a macro stand flush with the core edge
without leaving it. Its result is within the spread of the committed floorplan (V2), and it is what the layout now
builds.

A detailed route of V2 ran beside these, to see whether the router converges from about 10,000 tracks of overflow.
It was stopped at 3,700 violations once B2 had routed clean.

Every trial here carried the scan-order fault that r09 found later: each chain ran up and down its strip from flop
to flop, and those nets took most of the upright tracks. The comparisons between trials hold, since all carried the
same chains, but the overflow figures are far above what the floorplan alone causes.

======================================================
r09: routing closes, the ECO stage, and the scan order
======================================================

This record follows the routed base from the first closed route to the layout that the whole sign-off read (r10).
Partial sign-off runs (``--only``) gave the figures, each on a copy of the build made at the time.

First closed route
==================

With the macros placed from the core's corner (r08, trial B2), the router closed for the first time: no router
violations, no open wiring and no antenna faults after detailed routing. Sign-off on that layout (commit ``3345604``
without its ECO stage) passed routing, antenna, DRC and LVS, and failed on timing and slew::

    FAIL  slack   setup/func/slow_1p08V_125C: -0.88784 ns ... u_chip_regenerator.largest_delay[1] to
                  u_chip_regenerator.pass_chip[11]; 7 of 11354 endpoints miss
                  hold/func/fast_1p32V_m40C: -0.032736 ns, scan_in[6] to u_chip_regenerator.save_x[22]/SCD
    OPEN  electrical  slew/func/slow_1p08V_125C: 197 pins over; worst 5.754 ns (at most 2.507)

The setup path ran through an inverter loaded with 839 fF, a net that the route had stretched, and the hold miss
was at a port, which the two-corner stages leave alone. So an ECO stage was added after detailed routing: hold at the
fast corner alone with ports included, then slew, capacitance, setup and hold repair on the extracted routes, the
changed cells placed, their nets routed again and the layout filled. Repair on global routes also got a 30% slew and
capacitance margin, and the ECO 15%. With it, setup passed at +0.203 ns and hold at +0.012 ns, but 36 slew pins and
17 capacitance pins still failed. A 40% ECO margin changed 666 cells and left the router with 1,257 violations, so
it was not kept.

The scan order
==============

Almost every remaining slew miss was on a scan input (SCD), on nets whose two pins stood 400 to 600 um apart and
whose routes ran 3 to 6 mm. Reading the chain table against the placement showed the cause. The stitch script keys
each flop by its row and by its place along the row, and meant to sort by row first. It sorted by row and then,
stably, by the place along the row, which made the place along the row the main key. Each chain therefore walked
its strip column by column, jumping between rows anywhere in the strip's 1.3 mm height at almost every flop. Chain 7
began like this (position, x, y in um)::

    0 2601 487;  1 2601 850;  2 2601 888;  3 2601 895;  4 2601 480;  5 2601 884;  6 2600 476 ...

Legalizing the flops before ordering them, tried first, did not help: that run's ECO left 54 router violations and
48 slew pins. This bug was there from the first stitched layout, so every earlier route (r04, r05) and every floorplan trial of
r08 carried about 5,300 scan nets running mostly upright through the channels. The sort keys were swapped, the flops
are legalized before they are ordered, and the two scan ports that met logic directly got buffers.

======================================== ======================= =======================
Figure                                   Before (``3345604``)    After (``fc060d4``)
======================================== ======================= =======================
Global-route overflow (tracks)           8,808                   4
Wire length, sign-off (m)                3.94                    2.44
Setup WNS at global route, slow (ns)     +0.003                  +1.617
Router violations after the ECO          0                       0
Sign-off setup WNS, slow (ns)            +0.203                  +1.588
Sign-off hold WNS, fast (ns)             +0.012                  +0.069
Slew / capacitance pins over, slow       36 / 17                 0 / 0
======================================== ======================= =======================

The whole flow from the floorplan to the GDS now takes about a minute and a half on 8 threads, against 17 minutes
before, most of which had gone to detailed routing.

What the r08 trials said about the floorplan still stands as a comparison, because every trial carried the same scan
nets, but their overflow figures are far above what the floorplan alone causes. Whether another arrangement would
now route as well or better was not tried again.

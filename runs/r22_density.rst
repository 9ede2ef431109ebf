=====================================
r22: density rules and the GDS's fill
=====================================

Both sign-off configurations now run the kit's density deck after the main and extra rules (``[decks] density =
true``). The merged GDS had never been checked against it, and it carried no fill beyond the filler cells. We ran the
drc check on the base GDS as it stood (``signoff run ... --only drc -j 3`` with its own ``--out``), wrote a fill step
(``flow/fill.py``, the last step of ``make gds``), and judged the filled GDS of both revisions in the whole sign-offs
of release 1.1 (run r23).

Without fill
============

On the base GDS of ``build/flow`` (streamed without fill) the density deck took 35 minutes and gave 36 markers: eight
global ones and 28 windows of 800 um. The deck's own table::

    Activ      Density % = 33.96%  [Min = 35.00%,  Max = 55.00%]
    Metal2     Density % = 28.83%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 16.23%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % =  5.69%  [Min = 25.00%,  Max = 70.00%]

Every layer from Activ to TopMetal2 was under its global minimum but GatPoly (18.96% against 15%). The windows that
failed were those of Metal5 (all 18, 12.6 to 18.2%), six of Metal2 and one each of Metal3 and Metal4, the last
eight in windows that take in the centre channel (Metal2 19.9 to 24.7%, Metal3 23.4%, Metal4 21.2% in the window
from x = 1,200 to 2,000 um, y = 1.26 to 801.26 um). The cells and wires fill the channels, but the channels are only a third of the die, and
the SRAMs draw nothing above Metal4, so only the macro straps cover Metal5 and TopMetal1 over them.

Fill
====

``flow/fill.py`` reads the merged GDS, builds for each layer the region where fill may go and places squares there
with KLayout's ``fill_region`` in tiles of 200 um, the pattern's origin chosen for each free polygon. It keeps 0.42
um from the layer's own shapes (wires, pins, rails and the cells' metal), 1 um from TRANS (4.9 um on TopMetal1), out
of any nofill shape, 2 um outside an SRAM on each layer that the SRAM draws, and 1 um inside the die. Activ fill
keeps 1.1 um from every cell's outline, since no device layer may lie over a cell. The shapes go straight into the
top cell on datatype 22, so the GDS keeps the database's cells and wires. The specification (Floorplan, Fill) gives
the sizes. On the base GDS it took four to six minutes on one core and added about 540,000 shapes (the file grew
from 51 to 85 MB).

The kit's density deck measured these figures over the die: the base without fill on the layout of release 1.0,
and both revisions with fill in the release runs of release 1.1 (run r23, fill before ``50a7147``, whose dropped
squares are less than 0.01% of each layer's area). Every 800 um window passed in both release runs.

========== ============= ============== ============== =========================
Layer      Base, no fill Base, fill     Final drop,    Kit's global range
                                        fill
========== ============= ============== ============== =========================
Activ      33.96%        36.38%         36.60%         35 to 55%
GatPoly    18.96%        18.91%         18.57%         15% or more
Metal1     32.63%        41.09%         40.70%         35 to 60%
Metal2     28.83%        36.64%         36.28%         35 to 60%
Metal3     32.98%        39.63%         39.46%         35 to 60%
Metal4     33.35%        45.26%         44.63%         35 to 60%
Metal5     16.23%        47.24%         47.01%         35 to 60%
TopMetal1  5.69%         43.04%         43.04%         25 to 70%
TopMetal2  0.00%         0.00%          0.00%          25 to 70%
========== ============= ============== ============== =========================

Metal2 has the least margin, 1.3 to 1.6 points, because the channels' routing leaves it few free gaps.

Not judged on the block
=======================

TM2.c (at least 25% of TopMetal2 over the die) cannot be met by the block. The block draws nothing on TopMetal2,
which the chip uses for the supply straps that join the block's TopMetal1 straps, and fill there would lie under
the chip's straps wherever the chip puts them. Those straps cover 13% of the block (10 um every 75 um), so the chip
must add TopMetal2 fill between them. The marker stays in every drc run of the block. The other global rules are
chip rules as well, judged here over the block's die, and the SRAMs count with their own layouts: the deck reads
them whole, although drc and lvs take them as black boxes.

Runs
====

================================ ===================================== ============================================
Run (``--out``)                  Input                                 Result
================================ ===================================== ============================================
``build/dens_base``, drc         base GDS of release 1.0, no fill      FAIL, 12 rules: the 36 density markers
                                                                       above; main and extra rules clean (104 min)
whole sign-off of the base,      base GDS of ``dce37bf``, filled by    FAIL: density clean but TM2.c (open); 127
recorded (run r23)               ``make gds``                          markers of the filler space rules M2Fil.b to
                                                                       M5Fil.b among the extra rules; lvs clean
release run of each revision     the same GDS of each revision         density clean but TM2.c; the release leaves
(run r23)                                                              out the extra rules
``build/drc_fix``, drc           base GDS filled by ``50a7147``        OPEN: every rule passes, main, extra and
                                                                       density, but TM2.c (78 min)
================================ ===================================== ============================================

Runs on filled copies that were started by hand before ``make gds`` had the fill step (``build/dens_fill*``,
``build/dens_edch``) were stopped unfinished, and one of them compared a GDS with a database that had been rebuilt
meanwhile, so none of them is counted. The filler space markers were squares of neighbouring free polygons that met
corner to corner about 0.3 um apart; ``50a7147`` drops both squares of each such pair (118 on Metal2, 38 on Metal3,
28 on Metal4 and 2 on Metal5 of the base).

Not run: timing with the fill's coupling, which the extraction leaves out.

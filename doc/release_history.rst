===============
Release history
===============

Each release names the commit whose design, flow and sign-off inputs its runs used. The README gives the release
that goes to new masks now; this document keeps what each earlier one delivered, its figures and what stayed open.

Release 1.3
===========

Release 1.3 is commit ``1fbfbdd``. It adds the low-power layouts ``lp`` and ``edch_lp``: metal revision 1's function
on a new full mask set in release 1.1's outline, with 33 clock gates in front of 931 rarely loaded flops, clock trees
built for power, designed reset and scan-enable trees and less repair (specification, "Low-power layouts"). Release
1.4 replaces both with layouts that carry three mends at the ports (the README).

**No layout is signed off at the release bars.** Run r31, ``make signoff`` on a clean checkout of ``1fbfbdd`` beside
the lock, rebuilt the six layouts (the four released final DEFs equal release 1.2's) and signed off metal revision
1's pair and the low-power pair whole, each ending SIGNOFF OPEN:

- TM2.c is open in all four, since TopMetal2 belongs to the chip.
- The low-power layouts' mutation draws caught 25 of 30 against 26, as their ``tool:`` rows list; metal revision 1's
  caught 26.
- Both low-power layouts missed the data-net buffer target: 2,974 against 2,229 and 2,692 against 2,312.

``signoff run --release`` of both low-power layouts on the same checkout ended SIGNOFF FAIL with 29 checks passed, on
TM2.c and the mutation draw (26 of 30 in the base's run, which failed its row as stale, and 25 in the final drop's).
``make views`` built and checked the views of all six layouts there.

Figures of release 1.3
----------------------

From the recorded whole sign-offs of run r31 (``runs/r31_low_power_rerun.rst``):

=============================== ================= ============ ============ ============ ============
Target                          Specification     mr1          edch_mr1     lp           edch_lp
=============================== ================= ============ ============ ============ ============
Core clock setup, slow corner   11.111 ns         +1.744 ns    +0.954 ns    +1.712 ns    +1.649 ns
AXI4-Lite clock setup           22.222 ns         +7.561 ns    +7.032 ns    +7.482 ns    +7.157 ns
Hold, fast corner               uncertainty 0.05  +0.061 ns    +0.063 ns    +0.020 ns    +0.072 ns
Scan shift clock setup          40 ns             +10.790 ns   +10.750 ns   +15.422 ns   +15.441 ns
Port skew, slow corner          0.5 ns            0.095 ns     0.033 ns     0.106 ns     0.113 ns
Clock slew                      150 ps            58.8 ps      58.1 ps      63.0 ps      58.3 ps
Static IR drop                  3% per rail       0.136%       0.119%       0.128%       0.105%
Power at the workload           no higher         43.9 mW      45.3 mW      39.6 mW      40.9 mW
Logic power (less SRAMs)        18% under mr1     20.15 mW     21.52 mW     15.91 mW     17.16 mW
Data-net buffers added          half of 1.1's     4,458        4,624        2,974        2,692
                                (2,229, 2,312)                              (missed)     (missed)
Scan-enable and reset trees     1.25 x fewest     1.50, 1.29   1.27, 1.15   1.01, 1.04   1.01, 1.04
Reset pin slew, slow corner     0.3 ns            0.658 ns     0.903 ns     0.229 ns     0.246 ns
Coverage, lines and branches    90% each          98.5, 97.3%  98.6, 97.3%  98.5, 97.1%  98.6, 97.1%
Mutation check (26 of 30)       26 of 30          26           26           25 (open)    25 (open)
DRC with density                clean             TM2.c open   TM2.c open   TM2.c open   TM2.c open
Whole sign-off                  SIGNOFF PASS      OPEN         OPEN         OPEN         OPEN
=============================== ================= ============ ============ ============ ============

Release 1.2
===========

Release 1.2 is commit ``516d5a9``, whose design, flow and sign-off inputs are those of the runs below. It adds metal
revision 1 of both revisions, made on release 1.1's routed databases in the metal layers alone: ``CONTROL.CANCEL_OFF``
at ``0x12C`` stops the cleaning of whole slots while every user's state runs on, and ``PARAMETERS`` [15:13] reads the
metal revision, 1 (specification, "Metal revision 1: cancellation off"). The RTL and bench change are patches in
``eco/mr1/``, and the layout change is a script on each released database that wires 32 (base) and 33 (final drop) of
the placed spare cells in, moves four flop inputs by metal and routes only the touched nets on Metal1 to Metal3
(specification, "Metal revision 1 layout change"). No cell is added, removed, moved or resized, and release 1.1's two
layouts rebuild byte for byte. A chip that holds release 1.1's masks of either revision needs new Via1, Metal2, Via2
and Metal3 masks alone:

============ ============================ ============================
Mask         Base: polygons of the XOR    Final drop: polygons of the
             (shapes that differ)         XOR (shapes that differ)
============ ============================ ============================
Via1         83                           78
Metal2       589 (1,838)                  473 (1,604)
Via2         521                          523
Metal3       331 (904)                    304 (964)
============ ============================ ============================

Every other layer, the cells' places, the pins, the outline and the views' abstract and pin order equal release
1.1's (``make mask-list``, ``make views``; integration notes, Metal revision 1). The change's picture over the
area it touches is ``doc/images/change_mr1.png`` (``change_edch_mr1.png`` for the final drop).

**No revision is signed off at the release bars.** Run r28, ``make signoff`` from a clean checkout, rebuilt the
four layouts and signed off the released pair and then the changed pair:

- The released revisions ended SIGNOFF OPEN, as in release 1.1: their mutation draws caught 25 of 30 against a bar
  of 26, as ``signoff/pending`` lists, and TM2.c is open.
- Metal revision 1 of each ended SIGNOFF FAIL with 28 checks passed: in both the draw caught 26 of 30, because the
  sign-off command's analysis set the power-only busy-term mutant aside this time, and so their rows in
  ``signoff/pending``, written from the first check runs, failed as stale. The rows are gone since, and the draw
  will miss its bar again whenever that analysis runs out of its fixed CPU limit (run r25). TM2.c is open as in
  release 1.1.
- ``signoff run --release`` of each changed revision, beside the locked limits, ended SIGNOFF FAIL with 29 checks
  passed, record 17 of 17: TM2.c in both, and the mutation draw, which caught 26 of 30 in the base's run (its row,
  still in that checkout, failed as stale) and 25 of 30 in the final drop's.

The runs were made on ``fd370f2`` (``make signoff``) and ``d7656a4`` (``make views``); the later commits up to
``516d5a9`` change documents, the views' comparison with the release and the change's picture, and record r28's
figures and the mutation rows that it found stale.

Figures of release 1.2
----------------------

Metal revision 1 beside release 1.1, from the recorded whole sign-offs of run r28 (``make signoff`` on a clean
checkout of ``fd370f2``, whose design, flow and sign-off inputs are release 1.2's):

=============================== ============== ============== ============== ==============
Target                          Base 1.1       Base, metal    Final drop 1.1 Final drop,
                                                revision 1                   metal revision 1
=============================== ============== ============== ============== ==============
Core clock setup, slow corner   +1.733 ns      +1.744 ns      +1.087 ns      +0.954 ns
AXI4-Lite clock setup           +8.220 ns      +7.561 ns      +8.044 ns      +7.032 ns
Hold, fast corner               +0.061 ns      +0.061 ns      +0.063 ns      +0.063 ns
Scan shift clock setup          +10.792 ns     +10.790 ns     +10.751 ns     +10.750 ns
Port skew, slow corner          0.095 ns       0.095 ns       0.033 ns       0.033 ns
Clock slew                      51.6 ps        58.8 ps        51.5 ps        58.1 ps
Cells added, removed, moved,    n/a            0              n/a            0
resized
Nets rerouted (goal)            n/a            82 (82)        n/a            79 (80)
Spares used                     n/a            32 of 316      n/a            33 of 316
Slot cycles, workload and worst 48,109, 53,228 the same       48,109, 53,228 the same
Static IR drop and power        0.136%, 43.8   0.136%, 43.9   0.119%, 45.2   0.119%, 45.3
                                mW             mW             mW             mW
Coverage, lines and branches    98.2%, 97.0%   98.5%, 97.3%   98.3%, 97.0%   98.6%, 97.3%
Mutation check (26 of 30)       25 (open)      26 (stale row) 25 (open)      26 (stale row)
DRC with density                TM2.c open     TM2.c open     TM2.c open     TM2.c open
Recorded whole sign-off (r28)   OPEN           FAIL: mutants  OPEN           FAIL: mutants
                                                row
=============================== ============== ============== ============== ==============

The specification's targets are those of the release 1.1 table below. The changed revisions lose AXI4-Lite setup on
the new ``PARAMETERS`` bit's path and the final drop 133 ps on its register-file read path, whose address bits the new
decode loads (``doc/design_review.rst``, weakness 22).

Release 1.1
===========

Release 1.1 is commit ``e5ba17c``. It hands both revisions of ``quinag_pic`` to chip integration: the base, and the
final drop (``edch``), which adds E-DPCCH regeneration as patches in ``eco/edch/`` to a copy of the base RTL and
bench. Both share one outline, pin order, macro placement and power grid, so the chip can take either. Against release
1.0 (``1ebd816``) it fixes every port's first register next to its pin, carries 316 spare cells for metal-only
changes, fills the GDS for the kit's density rules, gives the LEF abstract the die's frame, checks the scan chains on
the routed layouts, keeps the layout scripts to OpenROAD's commands and adds the final drop case that catches the last
functional mutant (``doc/design_review.rst``, Review of release 1.0). The integration notes (``doc/integration.rst``)
tell the chip team how to place, clock, reset, power and test the block and how to choose a revision.

**Neither revision is signed off at the release bars.** Two items stay open (runs r23 and r24):

- The general mutation draw of each revision catches 25 of 30 against a bar of 26 whenever the sign-off command's
  analysis of the combiner's power-only busy-term mutant runs out of its fixed CPU limit, and 26 when it finishes,
  which depends on the processor's speed in that run (``signoff/pending``, ``tool:``, run r25). The five survivors
  change nothing at the ports, and ``make bench-checks`` catches each of them.
- TopMetal2's global density (rule TM2.c, 25%) cannot be met inside the block, whose TopMetal2 belongs to the chip's
  supply straps. The chip fills it (``signoff/pending``).

The fill of run r23 broke the kit's filler space rules (extra rules) in 127 places in the base and 108 in the final
drop. Commit ``50a7147``, part of the release, drops such squares, and run r24 judged both refilled GDS files: every
rule of the main, extra and density decks passes but TM2.c.

Figures of release 1.1
----------------------


The figures come from run r24, the recorded whole sign-offs of both revisions by ``make signoff`` on a clean
checkout of ``8f7a0da``, whose design, flow and sign-off inputs are release 1.1's. They equal run r23's, whose
layouts were the same and whose GDS had the earlier fill. Both recorded runs end SIGNOFF OPEN, open only on the two
items above.

=============================== =========================== ========================== ==========================
Target                          Specification               Base                       Final drop
=============================== =========================== ========================== ==========================
Core clock, slow corner, OCV    11.111 ns, setup unc. 0.33  +1.733 ns                  +1.087 ns
AXI4-Lite clock                 22.222 ns                   +8.220 ns                  +8.044 ns
Hold, fast corner               uncertainty 0.05 ns         +0.061 ns                  +0.063 ns
Scan shift clock                40 ns                       +10.792 ns                 +10.751 ns
Port skew, slow corner          within budgets              0.095 ns                   0.033 ns
Clock slew                      150 ps                      51.6 ps                    51.5 ps
Port registers at their pins    within 150 um               109 um (was 1,939)         111 um
Cells after synthesis           about 31,000 and 33,500     30,991                     35,280
Spare cells                     about 1% of the logic       316                        316
Utilization, placed             50% and near 54%            50.7% (51.0% with spares)  55.9% (56.2% with spares)
Outline                         2:1, frozen                 2,628.48 x 1,324.26 um     the same; pins, macros and
                                                            (3.481 mm2)                grid compared equal
Slot cycles, workload run       at most 54,000              48,109                     48,109
Slot cycles, worst-case run     at most 54,000              53,228                     53,228 (E-DPCCH on)
Latency                         exactly 10,240 samples      10,240                     10,240
Routing, LVS, antennas          Metal1 to Metal5, clean     clean                      clean
DRC with density                clean                       TM2.c open                 TM2.c open
Static IR drop                  within 3% per rail          0.136% at 43.8 mW          0.119% at 45.2 mW
Coverage, lines and branches    90% each                    98.2%, 97.0%               98.3%, 97.0%
Mutation check                  26 of 30, 14 of 20          25 of 30 (open), 19 of 20  25 of 30 (open), 19 of 20
Recorded whole sign-off (r24)   SIGNOFF PASS                OPEN: mutants, TM2.c       OPEN: mutants, TM2.c
Release run (r24)               SIGNOFF PASS                FAIL: mutants, TM2.c;      FAIL: mutants, TM2.c;
                                                            record 17 of 17            record 17 of 17
=============================== =========================== ========================== ==========================

The ports' own timing from the Liberty views, worst over each interface at the slow corner, in ns, before (release
1.0) and after (release 1.1):

===================== ===================== ===================== =====================
Interface             Figure                Base, before / after  Final drop, before /
                                                                  after
===================== ===================== ===================== =====================
Samples in            setup                 -0.626 / -0.699       -0.842 / -0.879
Taps in               setup                 -0.872 / -0.688       -0.529 / -0.666
Decided bits in       setup                 -0.233 / -0.611       -0.233 / -0.614
Cleaned samples out   clock-to-output       3.478 / 2.379         3.779 / 2.325
Bus in                setup                 1.023 / 0.976         1.129 / 1.211
Bus out               clock-to-output       2.341 / 2.492         2.664 / 2.425
===================== ===================== ===================== =====================

The drop analysis feeds each rail where the chip's TopMetal2 straps cross the block's TopMetal1 straps
(``doc/integration.rst``, Power). The routed figures rest on the kit's SRAM timing views as shipped. ``runs/`` has
the records, and ``runs/signoff.csv`` the recorded figures.

Status at release 1.2
---------------------

Closed in both revisions: timing in both modes at every corner, port budgets, slew, capacitance and fanout, routing,
LVS, antennas, static IR drop, equivalence of the netlists with the RTL, gate-level simulation, clock-domain and reset
crossings, coverage, the slot budget and the latency, every density rule but TM2.c, and the project's own checks
(floorplan, port register, spare cell and scan rules on the placed and final DEFs with their failing copies,
four-state reset run, scan shift through all eight chains, feed points, and for the final drop the comparison of its
macros and supply wiring with the base's). The views of both revisions are built and checked, the abstract and the
GDS in the die's frame.

Open: the mutation draws and TM2.c, as above. ``doc/design_review.rst`` lists the known weaknesses.

Metal revision 1 of each revision closes the same checks in its recorded whole sign-off (run r28), with equivalence
against its synthesized patched RTL and the frozen comparison with its release 1.1 database, and the project's own
checks with the used spares and the new chains. Its mutation draw and TM2.c stay open as the released revisions'
do.

CI (``make ci``) runs each revision's mutation check, whose verdict on one commit changes from run to run: the
sign-off command sets the busy-term mutant aside only when its analysis finishes within a fixed limit of 14 s of
processor time, which patience does not raise, and the same analysis takes 8 to 16 s (base) and about 11 to 20 s
(final drop) by the processor it lands on (run r25). With the analysis finished, the draw catches 26 of 30 and the row
in ``signoff/pending`` is stale, which fails the step. Over 14 check runs of run r25 the base's analysis finished in 6
and the final drop's in 5, and in CI on ``8f7a0da`` and ``c64ff4c`` the base's finished and the final drop's did not.
Each row stands as the recorded whole sign-offs of run r24 found it (25 of 30), and CI runs a failed ``ci-signoff``
step again while that row stands, up to four attempts in all, printing each. A step that fails for a lasting cause
fails every attempt. A whole sign-off in which an analysis finishes still fails on its stale row. Nothing in the
design, the draw or the bench can change the verdict. CI prints each step's time: on ``8f7a0da`` its 17 steps took
1,103 s, on ``5253dbf`` all 17 passed in 1,343 s, the base's mutation step at its second attempt, and on ``c8acca0``
all 17 passed in 1,243 s at first attempts. With metal revision 1's lock, design and bench checks CI has 19 steps,
which passed on ``516d5a9`` in 1,344 s beside two whole sign-offs; its mutation checks run in ``make signoff`` only.

The RTL under ``rtl/`` was frozen for the base at commit ``54ccfc4`` and reopened once, for two findings of the review
of the routed base: commits ``2b96cc7`` and ``0a9ab70``.

Release 1.0
===========

Release 1.0 is commit ``1ebd816`` (run r17, ``runs/r17_release.rst``). A clean checkout built both revisions from
committed files, and ``make signoff`` signed off each: SIGNOFF OPEN with 28 checks passed, open only on the mutation
draw. ``signoff run --release`` beside the locked limits failed only the mutation draw in each revision. ``make
views`` built and checked the views of both (run r18). Its main figures: base setup +1.536 ns, hold +0.063 ns, port
skew 0.081 ns, clock slew 56.5 ps, IR drop 0.073% at 43.0 mW, 30,991 cells after synthesis; final drop +1.724 ns,
+0.065 ns, 0.055 ns, 50.6 ps, 0.063% at 45.2 mW, 35,280 cells. Release 1.1 fixed what the review of release 1.0
found (``doc/design_review.rst``, Review of release 1.0).

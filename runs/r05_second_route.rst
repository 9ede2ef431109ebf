==========================================
r05: second routed base
==========================================

Commit ``f84475f`` left port hold to sign-off in sessions that load both corners, because hold repair with both
corners loaded had put about 2 ns of delay cells on the tap inputs (a fast-corner-only timer gives those paths
+2.0 ns of hold slack). The layout was then built again through GDS.

================================ ============== ==============
Figure                           r04            r05
================================ ============== ==============
Die area over global-route cap.  9%             9%
Global-route overflow (tracks)   12,538         13,687
Router violations                17,719         10,925
Setup WNS, slow (ns)             -1.147         -2.921
Setup TNS, slow (ns)             -42.59         -81.08
Hold WNS, fast (ns)              -0.071         -0.153
Slew / capacitance pins, slow    197 / 81       282 / 131
Cells (fill excluded)                           38,898
Standard-cell area (um2)                        651,994
================================ ============== ==============

Sign-off's ``slack,electrical,clocks`` run on r05 passed clocks (skew 0.694 ns, port skew 0.43 ns, clock slew
63 ps) and failed slack and electrical. The worst hold paths start at ``tap_delay`` inputs.

The cause is the same in both runs. The macros take 64% of the core, and the centre channel, about 300 um wide at
its narrowest, is short of vertical tracks: global routing counted about 1,376 nets needing some 900 tracks across it.
Local density caps, a region for the register file and more placement effort against congestion did not close it.
The next step is a floorplan that gives the centre channel more vertical tracks (for example turning the east
column's tables so their pins face the centre, or widening the channel at the cost of the column), judged at global
route before any detailed routing.

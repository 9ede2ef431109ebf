======================================
r01: first cell counts for every LANES
======================================

``make counts`` synthesized the full RTL at the slow corner for LANES = 3, 4, 5 and 6, with registers kept as the
sign-off checks need them, at commit ``3013b5d``. Counts are cells per unit instance, SRAM macros included (one
cell each), from ``build/synth/counts.csv``.

======================================= ======= ======= ======= ======= ========
Unit                                    3       4       5       6       Plan (4)
======================================= ======= ======= ======= ======= ========
Finger combiner                         11,426  12,004  15,469  16,040  11,500
Chip regenerator                        5,692   6,029   6,245   6,392   4,000
Accumulator (with its banks)            1,317   1,697   2,122   2,533   3,000
Interpolator and subtractor             4,798   4,802   4,855   4,853   4,500
Output streamer                         700     711     703     707     1,000
Sample writer                           410     414     410     414     1,500
Ring arbiter (with the ring SRAMs)      775     806     788     803
Slot sequencer                          1,239   1,369   1,569   1,680   2,000
Tap writer, decided-bit writer, table   444     445     450     454
arbiter (with their SRAMs)
Register file and AXI slave             2,488   2,521   2,565   2,573   3,000
Top level and reset synchronizers       281     224     264     234     500
**Total**                               29,570  31,022  35,440  36,683  31,000
======================================= ======= ======= ======= ======= ========

LANES = 4 comes nearest to the planned 31,000 cells, so the design is built at four lanes, with the 8 SRAMs of the
statement of work. The regenerator is 50% over its estimate. Most of the excess is the two multipliers that fold
``beta_c`` into the taps (about 700 cells), the reload at a frame start in the middle of a cycle and the end-of-frame
state for backward steps, none of which the plan counted. The combiner jumps at five lanes because the history reads
no longer fall on a power-of-two stride. Nothing was padded or cut to reach the count.

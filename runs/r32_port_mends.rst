=====================================================
r32: three port mends, laid out in the low-power pair
=====================================================

Three faults were found at the ports of the low-power layouts' RTL, each in both revisions, after release 1.3. This
run mended them in the low-power RTL, added a bench case for each, and laid out and signed off both low-power
layouts again from a clean checkout of ``543ae1c``. Release 1.1's and metal revision 1's RTL keep the faults.

The faults
==========

**A disable that reached the committed slot.** A ``USER_ENABLE0`` write that cleared a user's bit cleared its
state-valid bit at once, while the slot already committed still ran that user's passes. Window 1 of that slot loaded
the bit as 0 and added no chip, so the window left without the user's DPCCH removed, and ``USER_VALID0`` showed the
bit clear before a commit had sampled the disable. The bit is now cleared by the commit that samples the enable as
0 (``slot_sequencer.sv``), and the clock gate of the bits opens for that commit in place of any disabled user.

**TIMING from an ignored commit.** ``event_commit_timing`` rose for a commit that found no ended slot, which is also
the state before the first slot end after a reset, where the specification ignores the commit. An estimator that runs
on through a core reset therefore raised a false ``TIMING``. The event now needs a slot end seen since the reset.

**An AXI reset that handed the next access an old answer.** The slave started a core access as soon as
``core_acknowledge`` was low, and the register file holds it low while it waits for the table port or the read
data. An AXI reset of two ``axi_clk`` edges after a user-table read had been captured let the slave raise the
next request while the core still finished the read; the core's answer was taken for the next access, and the
next access was never captured, so a read returned the other word's value and a write was lost, each answered
OKAY. The register file now holds ``core_busy`` from capture to answer, and the slave waits for both
``core_busy`` and ``core_acknowledge`` low. The first access after such a reset then takes up to three
``axi_clk`` cycles longer (specification, "Register transfers between the domains").

The mends are ``eco/lp/rtl_mends.patch``, applied after ``eco/lp/rtl.patch`` to both revisions' low-power sources.

The cases
=========

``tests/make_cases.py`` writes ``lp_disable``, ``lp_first_commit`` and ``lp_axi_cut`` (testbench notes,
"Low-power layouts"). The base's low-power bench plays them in ``mr1_lp``, metal revision 1's joined case with the
three added, and the final drop's adds them to its last chained run, so each bench keeps to the sign-off's twelve
runs. A first try with three runs of their own was refused by the sign-off's design check (``15 runs (at most
12)``).

Each case was played into three sources with the simulator: metal revision 1's RTL, the low-power RTL without
``rtl_mends.patch`` (``make mends-fails``) and the mended low-power RTL. The first two fail alike, at the same
cycles; the mended RTL passes all three:

=================== =========================================================================== ============
Case                First error on metal revision 1's RTL and without the mends                 Mended
=================== =========================================================================== ============
``lp_disable``      ``cycle 108984: read 108: 00000003, expected 00000007`` (``USER_VALID0``),  BENCH PASS
                    then window 1 of slot 2: ``cleaned sample 12800 is -8/-7, expected -6/-3``
``lp_first_commit`` ``cycle 1176: read 00c: 00000008, expected 00000000``, then ``irq is 1``    BENCH PASS
``lp_axi_cut``      ``cycle 63090: read aa0: f3583525, expected 3e72998a`` (the read of ``Y``   BENCH PASS
                    answered with ``X``'s value), then ``Y`` reading its old value after the
                    write (cycle 94328)
=================== =========================================================================== ============

In ``lp_axi_cut`` only the rounds with the commit 3 ``clk`` cycles before the edge that takes the cut read reach the
fault; the rounds at 1, 5 and 7 cycles pass on the unmended RTL (review weakness 35). A trace of the mended RTL in
the first round shows the sequence of the specification: the read of ``X`` taken, the core's capture one ``clk``
edge later, the pin low on two ``axi_clk`` edges, the read of ``Y`` presented in the first cycle after the release,
``X``'s grant 10 ``clk`` cycles after its capture and its answer at 12, and the slave's request for ``Y`` only
once the core had answered ``X`` and released it; ``Y`` was answered 6 ``axi_clk`` cycles after its address was
taken.

On the mended sources: the sign-off bench passed 16 of 16 items on both revisions, ``make bench-checks`` with the
gate checks passed on both, the lockstep comparison found metal revision 1's twelve runs alike on both (lp: 3,336,324
cycles), with the run of the new cases named as not compared, and ``lockstep-fails`` still failed the copy whose
passes start a cycle late.

Layouts and whole sign-offs
===========================

On a clean checkout of ``543ae1c`` beside the lock, with the flow at 8 threads: the base's layout (its final DEF
equals release 1.2's record, ``0a2e3c1e...``), both low-power layouts side by side (14:03 to 14:07), their whole
sign-offs side by side with ``--record`` (14:07 to 14:48) and the project's own checks of each (to 14:56). The flow
of each low-power layout took about three minutes, most of it in the fill; synthesis gave 30,271 and 34,325 cells
(30,227 and 34,283 in run r31). Final DEFs: lp ``a9a22c4b...``, edch_lp ``07df140a...``.

=============================== ================= ============ ============ ============ ============
Figure                          Specification     lp r31       lp r32       edch_lp r31  edch_lp r32
=============================== ================= ============ ============ ============ ============
Core clock setup, slow corner   11.111 ns         +1.712 ns    +1.161 ns    +1.649 ns    +1.156 ns
AXI4-Lite clock setup           22.222 ns         +7.482 ns    +7.791 ns    +7.157 ns    +7.102 ns
Hold, fast corner               uncertainty 0.05  +0.020 ns    +0.032 ns    +0.072 ns    +0.065 ns
Scan shift clock setup          40 ns             +15.422 ns   +15.462 ns   +15.441 ns   +15.163 ns
Port skew, slow corner          0.5 ns            0.106 ns     0.086 ns     0.113 ns     0.116 ns
Clock slew                      150 ps            63.0 ps      61.8 ps      58.3 ps      59.9 ps
Static IR drop                  3% per rail       0.128%       0.109%       0.105%       0.125%
Power at the workload           no higher         39.61 mW     39.48 mW     40.87 mW     40.83 mW
Logic power (goal)              16.5, 17.6 mW     15.91 mW     15.79 mW     17.16 mW     17.12 mW
Data-net buffers (target)       2,229, 2,312      2,974        2,371        2,692        2,960
Scan-enable and reset trees     1.25 x fewest     1.01, 1.04   1.01, 1.05   1.01, 1.04   1.01, 1.03
Worst reset pin slew            0.3 ns            0.229 ns     0.206 ns     0.246 ns     0.222 ns
Coverage, lines and branches    90% each          98.5, 97.1%  99.0, 98.0%  98.6, 97.1%  99.1, 97.9%
Mutation check                  26 of 30          25           26           25           25
Placed cells                                      37,327       36,696       41,136       41,514
Whole sign-off                  SIGNOFF PASS      OPEN         FAIL         OPEN         OPEN
=============================== ================= ============ ============ ============ ============

The AXI4-Lite figure of run r32 is the worst setup slack at ``axi_clk`` endpoints at the slow corner, without the
reset pins' paths, which ``set_max_delay`` bounds (read from the sign-off's ``timing/func/slow_1p08V_125C/sta.tsv``);
the other figures are the sign-off's own. The core clock's worst path moved to the regenerator's long-code
registers (``code_number[6]`` to ``code_x[5]``), which the mends do not touch; it meets the period by 1.16 ns.

lp: SIGNOFF FAIL, 28 checks passed. The mutation draw caught 26 of 30 (two mutants set aside by rule and redrawn, the
busy-term mutant among them), so its ``tool:`` row failed as stale; TM2.c is open as listed. edch_lp: SIGNOFF OPEN,
28 passed, open on the draw (25 of 30, the five survivors of the released revisions) and TM2.c. Excerpt::

    FAIL  mutants      2 of 3 items passed, 1554 s
            fail pending/all: nothing fails under the pending row quinag_pic_lp:mutants:all: remove the row
    OPEN  drc          3 of 4 items passed, 2368 s
    SIGNOFF FAIL quinag_pic_lp (not signed off): 28 passed; failed: mutants; open: drc; not applicable: rebuilt,
    levels, faults, record
    SIGNOFF OPEN quinag_pic_edch_lp (not signed off): 28 passed; open: mutants, drc; not applicable: rebuilt,
    levels, faults, record

The own checks of both passed (exit 0), with the data-net buffer target open as ``signoff/pending`` lists:
floorplan, routed floorplan and its two failing copies, the four-state run, scan shift (8 chains) and its failing
copy, power sources, the frozen comparison and its failing copy, lockstep and its failing copy, ``mends-fails``,
tree sizes and reset slews. The data-net counts moved again with the netlist: the base's fell from 2,974 to 2,371,
still over 2,229, and the final drop's rose from 2,692 to 2,960; their rows give the causes.

Metal revision 1's layout change
================================

The low-power layouts need none of metal revision 1's layout change, and the build after ``543ae1c`` leaves it out:
``make signoff`` builds release 1.1's layouts and the low-power pair, and ``make views`` four layouts. The change's
scripts stay in the tree and run at ``543ae1c`` (README).

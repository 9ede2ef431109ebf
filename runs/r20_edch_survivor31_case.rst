==================================================
r20: a final drop case that reaches symbol 4 early
==================================================

Mutant 31 of the final drop's draw (run r19) takes ``slot_bits[1]`` instead of ``slot_bits[0]`` for DPCCH bit 4
of the half-symbol table's first slot. That bit only matters when ``table_index`` is 0, the pass holds the
E-DPCCH of that earlier slot, and the pass starts early enough to run half-symbols 8 and 9 (chips 1,024 to 1,279
of the slot). The window's first position lies at least 252 chips into a user slot, so the largest delay must be
at least about 3,070 half-chips to reach symbol 4 of the slot before, and 3,580 to cover all of half-symbol 8.
The early passes of ``edch_delays`` start no earlier than chip 2,291 of their slot, in symbol 8, so none of them
runs symbol 4 of the earlier slot.

We added ``edch_far_delays``. Two users at frame offsets 9 and 4 have their windows' first positions 252 chips
into a user slot, in window 0 and window 1. Their fingers are at 3,300 to 3,800 and 3,400 to 3,900 half-chips
(one finger off), within the 504 half-chip spread. The pass of block slot 4, window 0 (user 0) starts at chip
912 of user slot 2 and that of block slot 3, window 1 (user 1) at chip 862. Both end in the same slot, so every
chip they run belongs to the third slot and ``table_index`` is 0. Every DPCCH bit of user slot 2 is the inverse
of slot 3's, and each user is decided before its first pass that covers slot 2. The generator checks that every
covering pass regenerates, that each user has an E-DPCCH pass from before symbol 4 of the third slot whose window
lies in the next slot, and that DPCCH bit 4 of the two slots differs. The case has 205 events and 163,334 cycles.
It joins the final drop's first run, which now plays six cases, so the bench keeps its 11 runs.

A modified copy of the reference model in which symbol 4 of the earlier slot takes the later slot's bit 4 changes
826 of the case's 20,481 cleaned samples, and none in any other final drop case.

Mutant 31
=========

The mutation check's own build of the final drop's bench (``--only mutants`` on ``160b038``, whose RTL and bench
sources are those of this run) played the first run with ``+signoff_mutant=31`` and without it::

    BENCH edch_far_delays: 205 events, 30721 samples, 20481 cleaned samples expected, 163334 cycles at 11.111 ns
    BENCH ERROR edch_far_delays cycle 149677: cleaned sample 17920 is -58/-5 slot 0, expected -55/-10 slot 0
    BENCH ERROR edch_far_delays cycle 149682: cleaned sample 17921 is 20/-28 slot 0, expected 24/-28 slot 0
    ...
    BENCH ERROR edch_far_delays cycle 149714: cleaned sample 17927 is 9/-57 slot 0, expected 9/-51 slot 0
    BENCH FAIL edch_far_delays: 8 errors, stopped

=================================== =============== ========================================
First run of the final drop         Mutant 31 off   Mutant 31 on
=================================== =============== ========================================
Five cases (r19)                    pass, 5.8 s CPU pass
Six cases, with ``edch_far_delays`` pass, 8.4 s CPU fails in ``edch_far_delays``, 13.3 s CPU
=================================== =============== ========================================

The five earlier cases of the run pass with the mutant on. Note that the mutant run takes 13.3 s of CPU against
the build's limit of 18 s per run, because the mutated bench runs about 1.6 times slower.

Bench
=====

``make REVISION=edch bench`` passes all 11 runs (15 of 15 items), and ``make REVISION=edch bench-checks`` passes
every run with the unit checks bound in. The first run takes 7.9 s, and the bench 31.3 s of simulation in all
(28.4 s in r19). The case itself is 1.81 ms of simulated time, about 1.2 s at that run's speed, and the rest of
the difference is the machine's load, which other jobs shared. ``make bench`` on the base passes, and the
generator writes every other case byte for byte as before.

We did not run a new mutation check. Its draw holds mutant 31 only when the busy-term mutant is set aside, so the
score is not measured again here.

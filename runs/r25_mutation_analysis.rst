=================================================
r25: the busy-term analysis and the processor
=================================================

CI on ``c64ff4c`` failed one step of 17, the base's mutation check, as CI on ``8f7a0da`` had: the sign-off
command's analysis set the base's busy-term mutant (survivor 0, the finger combiner's ``busy`` held on) aside, so
the base caught 26 of 30 and its row in ``signoff/pending`` was stale. The final drop's step stayed open at 25 of 30
under its row. The design, flow, constraints and bench are release 1.1's throughout this record.

What the analysis costs
=======================

The command writes the analysis's input beside its log and rewrites it for each of its analyses of a survivor. For
survivor 0 there are three, and the log shows the last, the one that finishes or runs out of time. We kept its input
from a check run of each revision and repeated the logged command without its 14 s processor limit, pinned to one
processor at a time, on the otherwise idle machine. The search takes the same steps on every run: the base's proves
its property at frame 12 with 1,045 clauses, the final drop's at frame 10 with 1,117, exactly as in the check runs
in which the analysis finished. Only the processor time changes.

=========================================== ============================= =============================
Runs (processor seconds, user and system)   Base                          Final drop
=========================================== ============================= =============================
One at a time, processors 0 to 14           8.4 to 16.0 s, 11 of 15       not run
                                            under 14 s
Six processors again, minutes later         12.3 to 14.8 s, 5 of 6        not run
                                            under 14 s
Three processors side by side, each         12.1 to 16.0 s, 6 of 9        14.4 to 20.1 s, 0 of 9
running both in turn three times            under 14 s                    under 14 s
=========================================== ============================= =============================

The same final drop analysis proved its property after 7.61 s of search inside one check run and after 11.75 s
alone on an idle processor a few minutes later, so the machine's processors change speed by a third or more from
minute to minute. The final drop's analysis costs about a quarter more than the base's on the same processor, so on
a given run the base's is the likelier to finish. Patience does not reach the limit: at patience 1, 3 and 6 the
command gives every analysis ``--cpu=14`` and every proof ``--cpu=20``.

Check runs
==========

``make ci-signoff`` on a clean clone of ``c64ff4c`` with its own build folder, alone on the machine, as CI runs it
(lock, design, bench, coverage and mutants): the two revisions in turn at 8 jobs as in CI, in turn at 14, and side
by side at 8 each, as ``make signoff`` runs its two whole sign-offs. The table counts the runs in which the analysis
finished.

=================================== ============ ============
Runs                                Base         Final drop
=================================== ============ ============
In turn, 8 jobs                     2 of 7       3 of 7
In turn, 14 jobs                    2 of 3       2 of 3
Side by side, 8 jobs each           2 of 4       0 of 4
CI on ``8f7a0da`` and ``c64ff4c``   2 of 2       0 of 2
=================================== ============ ============

Each run that finished the analysis caught 26 of 30, and each that did not caught 25. The control draw caught 19 of
20 in every run. Over these 14 check runs the two revisions' outcomes came in every combination, so no choice of rows
in ``signoff/pending`` matches every run, and CI's two mutation steps together passed in 5 of the 14 with the rows
of ``c64ff4c``.

Decision
========

The rows stay as the recorded whole sign-offs of run r24 found them (25 of 30 in both revisions), and CI runs a
failed ``ci-signoff`` step again, up to four attempts in all, while the revision's mutation row stands. With a row in place the step fails only when the
analysis finishes, which makes the draw pass and the row stale, or for a lasting cause, which fails every attempt.
At the rates of the 14 check runs, four attempts in a row with the analysis finished come in about 3% of CI runs
for the base (6 of 14, to the fourth power) and 2% for the final drop. CI's own two runs finished the base's
analysis both times, so there the repeats are needed more often. Each attempt is printed, so a repeated step shows in CI's
log.

A whole sign-off in which an analysis finishes still fails on its stale row. The README says so.

CI on a clean clone of ``5253dbf`` (empty HOME, ``CI=true``, alone on the machine) passed 17 of 17 steps in 1,343 s.
The base's ``ci-signoff`` failed its first attempt on the stale row and passed its second, open at 25 of 30::

    FAIL  mutants      2 of 3 items passed, 223 s
            fail pending/all: nothing fails under the pending row quinag_pic:mutants:all: remove the row
    ==== ci-signoff failed on attempt 1 of 4, run again
    OPEN  mutants      1 of 2 items passed, 211 s
    ==== ci-signoff took 440 s

The final drop's passed at its first attempt, open at 25 of 30.

CI on a clean clone of ``c8acca0``, which adds the condition below, passed 17 of 17 in 1,243 s with every step at
its first attempt (both mutation steps open at 25 of 30).

The repeat stands only while the revision's mutation row does, since without the row a repeat could turn a miss
into a pass. Both cases were seen with ``CI_REPEATED`` pointed at a target that does not exist: with both rows in
place each revision's step failed all four attempts and CI failed, and with the base's row taken out of a copy of
``signoff/pending`` the base's step had one attempt and the final drop's four.

Not done
========

Nothing in the design, the draw or the bench was changed. The four other survivors (3, 6, 9 and 14) were read again
for a port-level test, without finding one. The regenerator's gate enable held on only clocks its registers while
idle. The read valid without reset is seen only by the subtractor, whose gated clock stays off until a pass.
``slot_timed`` loaded inverted at every sample flips 5,119 times between slot starts and is read only at a slot's
end, where it has its right value. The pilot byte's inverted gate clock loads the written byte half a cycle early,
which only a pass reading that byte in the very cycle of the write could see.

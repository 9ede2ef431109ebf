=====================================================
r33 to r35: release runs of the mended low-power pair
=====================================================

After run r32 the build was changed so that ``make signoff`` makes what goes to new masks: release 1.1's two layouts
(which the others start from, checked against release 1.2's record of their final DEFs), the low-power pair, their
whole sign-offs and their own checks. Metal revision 1's layout change stays in the tree and runs at ``543ae1c``.
Three runs of ``make signoff``, each on a clean checkout beside the lock with a build folder of its own, differ only
in ``signoff/pending``: the design, flow and constraints are those of run r32.

=== =========== ====================================== ============== =================== ===================
Run Commit      Mutation rows in ``signoff/pending``   Time           lp                  edch_lp
=== =========== ====================================== ============== =================== ===================
r33 ``293af81`` both (as in run r32)                   15:04 to 16:03 FAIL: draw 26, row  FAIL: draw 26, row
                                                                      stale               stale
r34 ``3de59f5`` none                                   16:03 to 17:06 OPEN: TM2.c, draw   FAIL: draw 25, no
                                                                      26                  row
r35 ``73f34ac`` edch_lp only                           17:00 to 18:07 OPEN: TM2.c, draw   OPEN: TM2.c, draw
                                                                      26                  25 under its row
=== =========== ====================================== ============== =================== ===================

In every run both final DEFs equal run r32's (lp ``a9a22c4b...``, edch_lp ``07df140a...``), release 1.1's two final
DEFs pass the check against their record, and the figures of every sign-off equal run r32's but for the draw: the
figures table of ``runs/r32_port_mends.rst`` holds for all three. Each run took about an hour: the four layouts one
after another in about twelve minutes, the two whole sign-offs side by side in about 45 (the mutation check 25 to
34 minutes of it, DRC about 40), and the own checks in about eight.

The draw
========

The mutation check's verdict still turns on whether the sign-off command's analysis sets the combiner's busy-term
mutant aside within its fixed CPU limit (run r25). Over runs r32 to r34 the base's low-power draw caught 26 of 30 in
all three, and the final drop's in one of three (r33); CI on ``293af81`` caught 26 in both released revisions' draws
at the first attempt. After run r33 found both rows stale, both were removed; after run r34 caught 25 in the final
drop's, its row was restored, since the final drop's analysis meets the limit less often, and the base's stays
without a row. Run r35 is the release run with that list. The five survivors are those of the released revisions
and change nothing at the ports (review weakness 36).

Excerpts, run r34::

    PASS  mutants      2 of 2 items passed, 1718 s
    OPEN  drc          3 of 4 items passed, 2522 s
    SIGNOFF OPEN quinag_pic_lp (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults,
    record
    FAIL  mutants      1 of 2 items passed, 1936 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL quinag_pic_edch_lp (not signed off): 28 passed; failed: mutants; open: drc; not applicable:
    rebuilt, levels, faults, record

Run r35
=======

Release 1.4 is run r35's commit, ``73f34ac``. ``make signoff`` ran on its clean checkout from 17:00 to 18:07 and
ended with exit status 0: release 1.1's final DEFs passed the check against their record, both low-power layouts
equal run r32's, and both whole sign-offs ended SIGNOFF OPEN with their figures recorded (``runs/signoff.csv``),
the figures those of run r32::

    PASS  mutants      2 of 2 items passed, 1728 s
    SIGNOFF OPEN quinag_pic_lp (not signed off): 29 passed; open: drc; not applicable: rebuilt, levels, faults,
    record
    OPEN  mutants      1 of 2 items passed, 2032 s
    SIGNOFF OPEN quinag_pic_edch_lp (not signed off): 28 passed; open: mutants, drc; not applicable: rebuilt,
    levels, faults, record

The base's draw caught 26 of 30, the final drop's 25 under its row, with the five survivors of the released
revisions. ``make views`` on run r34's checkout, whose final DEFs and GDS inputs are the same, built the views of
the four layouts and passed every check: each Liberty view within 0.0019 ns of its block, abstracts equal to the
DEFs and GDS, the low-power pin orders equal to the base's, and the three failing copies rejected.

Own checks
==========

In runs r33, r34 and r35 the own checks of both low-power layouts passed, with the data-net buffer
target open as listed (2,371 and 2,960): floorplan and routed floorplan with their failing copies, four-state reset,
scan shift of the eight chains and its failing copy, power sources, the frozen comparison and its failing copy, the
lockstep comparison (12 of 12 runs alike on each, the run with the mends' cases not compared) and its failing copy,
``mends-fails`` (each of the three cases fails without the mends), tree sizes and reset slews.

CI
==

``.ci/run`` on a clean clone of ``293af81`` with an empty ``HOME``, beside run r33: 33 of 33 steps passed in 1,484 s
of steps (15:04 to 15:29). Both released revisions' mutation steps failed their first attempt on the stale row and
passed their second without it (326 s and 395 s). On a clean clone of ``73f34ac`` beside run r35: 33 of 33 passed in 1,589 s of steps (17:01 to 17:27), the
released revisions' mutation steps again at their second attempt (319 s and 420 s).

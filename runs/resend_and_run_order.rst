================================================================
Resend behind newer frames, and the order of the sign-off runs
================================================================

This record gives two faults that every CI test passed, the test or check
that each lacked, and the runs that show the new ones fail on the fault and
pass without it. No RTL changed.

1. The scheduler's rotation
===========================

Fault: in ``rtl/wbe_tracker_scheduler.sv`` the statement that sets
``above[t]`` (tag ``t`` above the last tag picked) is lost. The sign-off
mutant runs are two-state, so the unassigned bits read 0: the pick is then
always the lowest eligible tag that is not in the pipeline, and the rotation
over tags is gone. Poppy runs in four states, where the bits read X and
every run fails at once; the bench fault case below writes the 0.

Why no test saw it: the order of segments of different pages is free
(interface 5.3), so the order alone shows nothing. What the ports can show
is a segment that is never sent again. A pick that is blocked at the check
stage (a newer frame of a page whose older frame is not acknowledged, 5.3)
keeps its tag out of the pipeline for three cycles only, and stays
eligible. Four or more such frames with tags below every other eligible
tag take every pick without rotation, so an older frame's due
retransmission is never picked: the older frame is never acknowledged, the
newer ones never stop waiting, and the engine sends nothing more. Interface
6.5 asks for the segment to be sent again after the timeout. No test had
four waiting newer frames below the older frames' tags.

Test ``resend_behind_newer`` (``tb/wbe_tb.sv``; in the run
``+test=retransmit,resend_behind_newer`` of ``design.json`` and of both
partitions' design files): timeout 64 x 16 cycles. Eight held one-segment
frames bind first and leave, so that the four tags that the binding logic
then holds ahead are above the four lowest. Four one-segment frames, one in
each TID, lose the acknowledgment of their first copy; a newer frame of
each of their pages follows at once and takes one of the four lowest tags.
The test passes when every frame drains within 20 us, each older segment
went twice, and the arrangement held: every newer tag below every older
tag, with the newer frame's last pair taken 200 cycles or more before the
older segment went again. Otherwise it fails, the arrangement included.

Runs in Poppy (2 threads), with the fault written as the bench fault case
below writes it:

====================================  ==========  =====================================
Run                                   RTL         Result
====================================  ==========  =====================================
``+test=resend_behind_newer``         as is       BENCH PASS; older tags 8 to 11 sent
                                                  again at cycles 2722 to 2738, newer
                                                  tags 0 to 3, last pairs at 1839 to
                                                  1842
``+test=resend_behind_newer``         fault       BENCH FAIL, 18 errors, all of the
                                                  bench: each older segment "not sent
                                                  again within 2224 cycles of an
                                                  unacknowledged copy", every frame
                                                  "not complete"
``+test=retransmit,``                 as is       BENCH PASS; older tags 5 to 8, newer
``resend_behind_newer``                           tags 0 to 3
``+test=retransmit,``                 fault       BENCH FAIL, 18 errors, as above
``resend_behind_newer``
====================================  ==========  =====================================

A first form of the test, in which four frames rather than eight took the
tags ahead, reached the arrangement only when it ran first after the
power-up: after ``retransmit`` the binding logic held other tags ahead,
and the test failed on its own arrangement check (older tags 1 to 4,
newer 0, 5, 6 and 7). The eight held frames mend that.

Runs of the sign-off command's bench (``signoff run signoff/wbe_top.toml
--only bench``, Verilator, 12 runs), on copies of the tree with and without
the fault as the fault gives it (the statement replaced by ``;``):

========  ==================================================================
RTL       Result
========  ==================================================================
as is     PASS bench, 16 of 16 items; the run with the test: older tags 5
          to 8 sent again at cycles 61283 to 61299, newer tags 0 to 3
fault     FAIL bench, 15 of 16 items: only ``test=retransmit,
          resend_behind_newer`` fails (BENCH FAIL, 18 errors, each older
          segment "not sent again within 2224 cycles of an unacknowledged
          copy"); the other 11 runs pass on the fault
========  ==================================================================

The bench's 12 runs took 73 s (as is) and 87 s (fault) in all, with two
top layouts running beside them.

Bench fault case ``tests/cases/bench_faults/rotation_lost.sed`` (run by
``tests/cases/bench_faults/run_faults.sh``): the fault is caught by
``+test=resend_behind_newer`` ("ERROR bench: frame 8 ... segment 0 not
sent again within 2224 cycles of an unacknowledged copy").

2. The order of the sign-off runs
=================================

Fault: ``make signoff`` on a clean checkout ended in SIGNOFF FAIL of top A
on ``levels:wbe_tracker``: "no run of its own has judged this GDS". The
check ``levels`` of a top reads the PASS of each partition's own run of
the same GDS and RTL under ``build/signoff``. The target started the tops'
runs (top A first) at the same time as the partitions' runs of both
revisions, two at a time at half the threads, and a run empties its folder
when it starts; the tracker's run of revision A had not ended when top A's
check ``levels`` read it. Top B's run came after top A's, by when every
partition's run had ended. Nothing in make's rules ordered a top's run
after its partitions' runs.

Mend (``Makefile``, ``mk/signoff.mk``): the key of a top's sign-off run has
the lane's and the tracker's ``report.json`` of the same revision as
prerequisites, which order the runs and stay out of the key's content, so
``make top-signoff`` runs or reuses the partitions' runs first.
``make signoff`` runs the partitions of revision A (two at a time at half
the threads), then top A beside the partitions of revision B, then top B;
a top whose partitions' runs failed is not run, and the target says so and
fails.

Check ``check-signoff-order`` (``mk/signoff.mk``, in CI as ``make
ci-order``): make's plan for ``top-signoff`` of each revision, read with
``make -n -B``, must list the lane's and the tracker's runs of that
revision before the top's. On the Makefile changed by
``tests/cases/signoff_order_unchained.sed`` (the prerequisites removed) it
fails for both revisions, whose plans hold the top's run alone::

    PASS sign-off order of revision a: wbe_lane-a wbe_tracker-a wbe_top-a
    PASS sign-off order of revision b: wbe_lane-b wbe_tracker-b wbe_top-b
    FAIL sign-off order of revision a: 'wbe_top-a ', the top's run must follow both partitions' runs
    FAIL sign-off order of revision b: 'wbe_top-b ', the top's run must follow both partitions' runs

The check reads make's plan; it does not run ``make signoff``. The order
inside the ``signoff`` target's own recipe (which make process starts which
run) is not read by any check.

3. make signoff on a clean clone
================================

On a new machine, a clean clone of commit 07766bd with an empty build
folder: the layout steps of ``make signoff`` (synthesis and layout of
every level of both revisions; ``lane-views``, ``tracker-views``,
``top-finish``) ran from 16:37 to 17:35 UTC, and the partitions' runs of
revision A (``make signoff-partitions REV=a``, the target's first sign-off
step) from 17:03, beside the tops' layout. ``make signoff`` itself then
started at 18:17 UTC and reused every stage by content: it found the
partitions' runs of revision A done, started top A's run, and beside it the
partitions' runs of revision B.

The finishing reports of the tops equal those of route-44 (top A: setup
+9.3 ps, hold +9.0 ps, 62.69%, SLVT 3.26%) and route-15 (top B: +18.8 ps,
+7.4 ps, 63.41%, 2.30%). Every partition's run gives the same figures,
worst paths and check lines as its earlier run (only the times differ):

=================  ======  ================================================
Level              Run     Verdict
=================  ======  ================================================
``wbe_lane-a``     13      SIGNOFF PASS, 28 checks (17:03 to 18:12 UTC)
``wbe_tracker-a``  11      SIGNOFF PASS, 28 checks (17:03 to 18:17 UTC)
``wbe_lane-b``     10      SIGNOFF PASS, 28 checks (from 18:18 UTC)
``wbe_tracker-b``  9       SIGNOFF PASS, 28 checks (from 18:18 UTC)
``wbe_top-a``      10      SIGNOFF PASS, 29 checks, ``levels`` among them
                           (18:18 to 21:36 UTC)
``wbe_top-b``      7       started at 21:36 UTC; not ended when this record
                           was written
=================  ======  ================================================

Top A's run 10 gives the figures and worst paths of run 9 (setup +25.2 ps,
hold +6.1 ps, 310.8 mW). Its check ``levels`` passed, with both
partitions' runs of revision A ended before the top's run started. Top A's
run took 3 h 18 min, against about 1 h 30 min for run 9 on the previous
machine: its slack check ended at 6927 s (2966 s in run 9) and its DRC at
11795 s (4673 s), with the partitions' runs of revision B and the CI dry
run beside it for its first hour and a half.

A CI dry run (``.ci/run`` with an empty HOME folder) on another clean
clone of 07766bd, from 17:37 to 18:57 UTC beside the runs above: 20 passed,
0 failed; ``ci-order`` passed and its check failed on the unchained
Makefile, as it must; the mutant checks kept the survivors listed in the
README (tracker 27 of 30, top 26 of 30); the revision-A GDS of all three
levels that it built is byte for byte that of the make above.

The own checks of revision A (``make checks REV=a``, started by hand once
top A's run had ended, beside top B's run) passed: scan shift at every
level, the reset check, flat timing, the clock reports, the pin comparison
of A and B, the static drop summed over the levels (2.62% on VSS, 2.57% on
VDD) and the equivalence of every level. ``make check-floorplan`` passed on
both revisions. ``make signoff`` runs the own checks of both revisions
again after top B's run; those had not run when this record was written.

=====================================
One synthesized netlist, two layouts
=====================================

Revision B is laid out from the same synthesized netlist as revision A.
Each level is synthesized once (``build/flow/LEVEL/synth``, keyed on the
RTL, the constraints and the synthesis script, none of which names a
revision), and both revisions' floorplans read that file. The sign-off
configuration of each level names it as ``files.synth`` for both
revisions, and the sign-off check ``equiv`` proves the final netlist of
each revision equal to it, register by register, in functional mode.

The synthesized netlists of the runs below are listed with their SHA-256.
The partitions' netlists came out byte for byte the same as those of the
layouts signed off before the views were rebuilt (lane A run 5, tracker
A run 3).

===========  ================================================================
Level        SHA-256 of the synthesized netlist
===========  ================================================================
wbe_lane     e1b76df2215615415e178b5c0ea77ba9e0e8d531670f0dff833bef57dad63488
wbe_tracker  e94e214f93a88d4ebad26456a56232bb812ba85984f42b9afa8046eca41b0e45
wbe_top      f2363e23bbc75f5000d71ae32f0634d27ed8768c9c849792e5ad6a2c057d1904
===========  ================================================================

The ``equiv`` results of the release 1.0 run are listed below. The
assertions' arming changed at commit 1ae3055 (assertion code alone), and
the three synthesized netlists above came out byte for byte the same.

===========  ===================================  ===================================
Level        Revision A                           Revision B
===========  ===================================  ===================================
wbe_lane     PASS, 6 of 6 items (run 8)           PASS, 6 of 6 items (run 5)
wbe_tracker  PASS, 6 of 6 items (run 6)           PASS, 6 of 6 items (run 4)
wbe_top      PASS, 6 of 6 items (run 4)           PASS, 6 of 6 items (run 2)
===========  ===================================  ===================================

The project's own equivalence check (``make check-equivalence``, eqcheck
on each level's last netlist against its RTL) passed on both revisions in
the same run.

The sign-off command's own ``frozen`` check compares a final layout with
the start of an ECO; it does not apply to two layouts of one netlist and
is not used here.

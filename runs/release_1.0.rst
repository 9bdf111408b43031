===============
Release 1.0 run
===============

Release 1.0 is commit 1ae3055. This record is of one run of ``make
signoff`` on a clean clone of that commit, with an empty build folder, on
2026-12-26 from 11:39:32 to 16:42:20 UTC (5 h 3 min). The run lays out every level
of both revisions from its RTL, signs off each of the six layouts with
``--record``, and then runs the project's own checks (``make checks``) on
both revisions. Each sign-off run's excerpt is under ``runs/signoff/``;
the figures it recorded are the rows of ``runs/signoff.csv`` under the
run's name.

Verdicts
========

=================  ==========================================  =========================================
Level              Revision A                                  Revision B
=================  ==========================================  =========================================
``wbe_lane``       SIGNOFF PASS, 28 checks (run 8)             SIGNOFF PASS, 28 checks (run 5)
``wbe_tracker``    SIGNOFF PASS, 28 checks (run 6)             SIGNOFF PASS, 28 checks (run 4)
``wbe_top``        SIGNOFF FAIL, 27 passed (run 4)             SIGNOFF OPEN, 28 passed (run 2)
own checks         PASS, 7 checks                              PASS, 7 checks
=================  ==========================================  =========================================

The own checks are scan shift through all 13 chains, the four-state reset
check, flat timing across the hierarchy, the clock reports, the pin
comparison between the revisions, the static drop summed over the levels
(2.65% on VSS in revision A, 2.50% in B, against 3%) and equivalence of
each level's last netlist with its RTL.

Figures
=======

===========================  ===========  ===========  ===========  ===========  ===========  ===========
Figure                       lane A       lane B       tracker A    tracker B    top A        top B
===========================  ===========  ===========  ===========  ===========  ===========  ===========
setup slack, slow (ps)       +32.5        +20.4        +29.2        +26.6        +13.7        +24.7
hold slack, fast (ps)        +6.4         +6.7         +8.1         +8.8         +6.9         +8.3
static drop (%)              0.39         0.39         0.84         0.74         1.83         1.76
die area (um2)               17,195       15,809       16,049       14,755       155,734      143,150
power (mW)                   39.5         39.8         29.0         28.8         311.1        312.3
===========================  ===========  ===========  ===========  ===========  ===========  ===========

What failed or stayed open
==========================

* top A, clocks (fail): the port registers' skew at the slow corner,
  41.2 ps from the mean arrival against 37 ps, 76 of 2,219 over, the
  worst ``u_ingress.u_shadow_skid.entry0[263]`` at 489.6 ps against a mean
  of 448.4 ps.
* top A, electrical (open, in ``signoff/pending``): one pin over the
  150 ps slew limit, ``_57058_/A`` at 177 ps (slow corner) and 154 ps
  (typical).
* top B, electrical (open, in ``signoff/pending``): 27 pins over the
  150 ps slew limit at the slow corner, the worst ``load_slew44137/A`` at
  215 ps, on nets that the router leads round under the lanes' pin rows in
  the south band.

Every layout of the run is the same as that of the runs recorded before
it (route-32 for top A, route-6 for top B, and the partitions' routes):
their setup, hold and cell figures came out equal. Top B's gate-level
simulation, which failed from one random start in its run 1, passed 24 of
24 items here after the assertions' arming was changed (commit 1ae3055;
``runs/top_closure.rst``, section 8).

What the run left out
=====================

* ``make check-floorplan`` (utilization, SLVT share, channels, pin sides,
  monitor, scan chains on the placed layouts) is not part of ``make
  signoff``; it was run on the release build afterwards: PASS for every
  level of both revisions.
* The first ten minutes of top A's sign-off run were spent waiting for a
  partial sign-off run of another layout on the same machine to end; the
  run times below include that wait and the load of the partition runs
  beside it.

Hand-off
========

``make handoff REV=a`` and ``make handoff REV=b`` were run on the release
build after the run: 49 files for each revision (GDS, LEF, Liberty at SS,
TT and FF, netlist, SPEF at each corner and SDC of each mode and corner
for every level), with ``MANIFEST.txt`` and ``SIGNOFF.txt``, which gives
lane and tracker PASS in both revisions, top A FAIL (clocks failed,
electrical open) and top B OPEN (electrical open).

Times
=====

=================================  =============================
Step                               Time (UTC)
=================================  =============================
layouts of all levels              11:39 to 12:39
lane and tracker sign-offs         12:39 to 13:58
top A sign-off                     12:39 to 14:53 (waiting until 12:49)
top B sign-off                     14:53 to 16:36
own checks, both revisions         16:36 to 16:42:20
=================================  =============================

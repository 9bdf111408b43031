.. ---------------------------------------------------------------------------
.. signoff_partitions.rst
.. Equivalence, flow gate and whole runs of the partitions
.. ---------------------------------------------------------------------------

=========================================================
Equivalence, flow gate and whole runs of the partitions
=========================================================

This record follows the partitions' route record. It covers the proof of
the final netlists against the RTL, the figures that the flow gate reads at
the end of the flow, and the whole sign-off runs of both revisions on the
layouts listed there (lane route-6 and route-2, tracker route-3 in both
revisions). No layout changed: every stage was rerun once for the finishing
stage's new figures, and each final DEF came out identical.

1. Equivalence of the final netlists
====================================

The equivalence check proved each placed netlist against its RTL in 7 to
12 s, but gave no answer on any netlist from the clock tree stage on. The
lane's and the tracker's runs of revision A ended so (budget 900 s)::

    diagnosis: registers without partner (clock gates): candidate
      u_cam.g_order_gate[0].u_gate.u_icg_copy_1, ... (tracker, 4 copies)
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a
      relation used up its share at 757 s; no-proof no relation between the
      registers was found

The cause is the split of clock gates over 256 registers into copies by
location (lane 34 copies, tracker 4). Each copy holds a latch of its own,
which powers up apart from its original's, so from power-up the registers
of one copy can take the first clock edge while those of another do not.
No state of the RTL does that, and the checker found no relation between
the registers. The job's key for copies of clock gates serves only
registers paired one to one, and the lane's netlist does not pair by name
even at placement (``eg_data[0] differs, with registers that no name
pairs``). Two findings settled the fix:

* with the copies folded back into their gate (their registers hung on the
  original's gated clock), the tracker's final netlist is proved in 19 s;
* the final netlist proves against the folded one in 4 to 10 s once the
  first clock tick after power-up goes unseen, after which every copy's
  latch agrees with its original's.

The check now proves a netlist with copies in these two steps: the folded
netlist against the RTL, with the job as before, and the netlist against
the folded one. Only the scan outputs are removed, only ``scan_en`` is held
at 0, and nothing is cut. Together the steps claim what one job with one
settling tick would claim; such a job proved the lane in 81 s, but gave no
answer on the tracker in 14 minutes. A new bad case enables one of the
lane's copies by the scan enable: the first step proves and the second
fails, as it must. The case of the damaged RTL fails in the first step.

The results on the final netlists are listed below (4 threads each).

=======  ====  ======  ================  =================  =======
Level    Rev.  Copies  Folded vs RTL     Netlist vs folded  Verdict
=======  ====  ======  ================  =================  =======
lane     A     34      proved, 8.3 s     proved, 6.7 s      PASS
tracker  A     4       proved, 19.2 s    proved, 4.3 s      PASS
lane     B     34      proved, 7.3 s     proved, 10.4 s     PASS
tracker  B     4       proved, 19.1 s    proved, 6.4 s      PASS
=======  ====  ======  ================  =================  =======

The top has no final netlist yet. Its latest netlist, the placed one of
revision A (no copies), was proved against the RTL in the same check.

2. Figures for the flow gate
============================

The finishing stage of every level now appends the figures below to its
summary, through one shared procedure that the top's finishing stage calls
too. The gate reads them with the slack.

======================  ====================================================
Key                     Source
======================  ====================================================
unconstrained           Unconstrained endpoints that check_setup counts
unmatched               Messages of a second read of the constraints that
                        name an object not found or a list left empty
unconnected_supplies    Instances with a power or ground pin on no net
unrouted_nets           Signal nets of two pins or more without wires, and
                        drivers whose extracted network misses loads
router_violations       Markers of the router's final check
======================  ====================================================

All four final layouts read 0 for each key, and the gate passes them::

    PASS wbe_lane setup_wns 17.2        PASS wbe_tracker setup_wns 36
    PASS wbe_lane hold_wns 7.7          PASS wbe_tracker hold_wns 9.5
    PASS wbe_lane unconstrained 0       PASS wbe_tracker unconstrained 0
    PASS wbe_lane unmatched 0           PASS wbe_tracker unmatched 0
    PASS wbe_lane unconnected_supplies 0  PASS wbe_tracker unconnected_supplies 0
    PASS wbe_lane unrouted_nets 0       PASS wbe_tracker unrouted_nets 0
    PASS wbe_lane router_violations 0   PASS wbe_tracker router_violations 0

(revision A; revision B gives +34.5 and +7.7 ps for the lane, +31.5 and
+11.1 ps for the tracker, and 0 for the rest). On the lane's final database
with three nets' wires destroyed, two cells' VDD pins disconnected and a
constraint file naming a missing port, pin and cell, the procedure gave
``unmatched 4``, ``unconnected_supplies 2`` and ``unrouted_nets 3``; with
the clocks deleted, ``unconstrained 16966``. The branch for partial
routing was not seen to count a net, since no bad input with a gap in a
wire was made.

3. Whole sign-off runs
======================

The runs are listed below; the excerpts are in ``runs/signoff/``. Every
layout, timing and logic check passed in each run; what failed is the
function group.

==================  ==========  =======  ==============================================
Run                 Layout      Verdict  Failing or open
==================  ==========  =======  ==============================================
wbe_lane-b, 1       route-2     FAIL     bench, coverage, mutants and gatesim: the
                                         bench's retransmit run (null pointer in the
                                         bench)
wbe_tracker-b, 1    route-3     FAIL     bench and coverage: reset_core and
                                         reset_both; mutants open (83.3%, at least 85)
wbe_lane-a, 4       route-6     PASS     none: 27 checks pass, gate-level runs too
wbe_tracker-a, 3    route-3     PASS     none: 27 checks pass, mutants and gate-level
                                         runs too
wbe_lane-b, 2       route-2     PASS     none: 27 checks pass
==================  ==========  =======  ==============================================

Both revision A runs and the lane's second revision B run sign off: every
check passes, the function group
included, on the bench and RTL as committed (the gate-level runs had
stopped on a top assertion before it was fixed, and the tracker's bench now
catches 26 of 30 mutants). The function failures of the revision B runs
are not the layouts'. The lane's revision B run read
a bench whose retransmit run was being rewritten by its owner (the test
ends on ``tb/wbe_tb.sv:2101: Null pointer dereferenced``, and on the RTL as
well); the rewrite was committed after the run. The tracker's run started while
the top's new reset registers beside each partition were being written
(committed two minutes later), and its two reset runs ended on
``refault_q_ready is 1 4 core edges after rst_core_n fell``; both revision
A runs pass the same reset runs on the committed RTL. The tracker's mutants rose from
15 of 30 to 25 of 30 with the bench of that moment, which its pending row
covers.

The figures of the runs are listed below (sign-off's own extraction; slack
is the worst over modes and corners).

=============================  ==========  =============  ==========  =============
Figure                         wbe_lane-a  wbe_tracker-a  wbe_lane-b  wbe_tracker-b
=============================  ==========  =============  ==========  =============
Setup slack                    +11.1 ps    +44.3 ps       +36.3 ps    +39.9 ps
Hold slack                     +7.4 ps     +6.2 ps        +7.1 ps     +7.8 ps
Power (workload)               39.7 mW     29.3 mW        39.7 mW     29.4 mW
Cell area                      4,328 um2   8,656 um2      4,277 um2   8,592 um2
Timed endpoints                33,932      43,352         33,932      43,352
=============================  ==========  =============  ==========  =============

The lane's worst setup path is ``in_valid`` to the seventh copy of the
arrival gate in both revisions; the tracker's are ports into their
registers (``fe_valid[1]`` in revision A, ``fe_start_row[8]`` in B). No layout, timing or logic row of either partition stands in the
pending list, and none is needed.

4. The arrival gate's enable
============================

``in_valid`` reaches the enables of the lane's arrival gate copies through
the port buffer alone. Sign-off gives this path +11.1 ps in revision A and
+36.3 ps in revision B at the slow corner, against a gate setup of 57 ps
and a tree that reaches the gates 110 to 165 ps ahead of the registers. The
+11.1 ps is 1.5% of the period, and the flow's own figure for it was 6 ps
better than sign-off's, so any later change to the lane's tree, the port
buffer or the top's input budget can take it negative; no layout setting is
left to gain. A register on the enable in ``wbe_lane_ingress.sv`` (the
``u_arrival_gate`` enable), or gating with the registered valid, would take
the path off the port.

5. Not run
==========

The tracker's revision B run was not repeated on the settled bench and
RTL by the time of this record; the lane's was, and passes. The top's final netlist does not exist yet
(section 1). The
partial-routing branch of the gate figures has no bad input (section 2).

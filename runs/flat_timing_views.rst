=============================================
Flat timing against the partitions' views
=============================================

The top's sign-off times the partitions by their timing views; the flat
check (``make check-flat``) times the same layouts with every partition's
netlist and extracted parasitics. On the layouts of revision A (top
route-26, lane A run 5, tracker A run 3) every partition output was 70 to
134 ps worse in the flat run than by the views. This record compares one
path stage by stage in three sessions, names the cause and gives the
figures before and after the fix.

1. The path compared
====================

The path runs from the tracker's register ``u_refault.ra_valid`` through
its port ``ra_valid`` to the top's register ``u_refault.q_ready_q`` (func
mode, slow corner). The sessions were

* flat: the top's, the lane's and the tracker's final netlists, each with
  its sign-off parasitics (``read_spef -path`` for each partition copy);
* views: the top's final netlist and parasitics with the partitions'
  Liberty views of the same layouts;
* alone: the tracker's final netlist and parasitics with its own
  constraints, clock ideal at its port.

The figures are listed below (ps).

=======================================  ========  ========  ========
Stage                                    Flat      Views     Alone
=======================================  ========  ========  ========
Clock at the tracker's clock pin         341.0     340.5     0
Slew at the tracker's clock pin          35.0      34.0      19.4
Clock pin to ``ra_valid`` register       253.8     in arc    249.9
Clock to QN and two buffers to the port  136.7     in arc    151.0
Clock pin to port ``ra_valid``           390.5     268.3     406.2
Port to ``q_ready_q``                    539.2     530.0     none
Slack                                    -111.0    +20.8     none
=======================================  ========  ========  ========

Up to the tracker's clock pin the two top sessions agree within 1 ps, and
inside the tracker the flat run agrees with the tracker alone within 4 ps
(the clock pin's slew: 35 ps at the top, 19 ps alone). The flat check
stops on any driven net without parasitics, and it ran through; the top's
parasitics hold no net inside a partition (0 of its 70,586 nets), so no
net inside a partition was annotated twice. The view's arc from the clock
pin to ``ra_valid`` was 122 ps short of the path it models.

2. Cause
========

The views were written from the routed database after an extraction that
took no part in timing: the router's ``extract_parasitics`` without
``-for_timing`` only prepares a SPEF (its message LPN-0014 says so), so
``write_timing_model`` timed the partition without any wire. In that
session the tracker's clock reached ``ra_valid`` at 153.8 ps in place of
255.2 ps, and the view's clock tree paths and every clock-to-output arc
were short by the wires' delay. The net from the clock pin to the first
tree buffer was not the cause: that buffer stands at the pin (0.22 fF of
wire), and the view's pin capacitance holds it.

The views step (``flow/views.tcl``) now extracts with ``-for_timing``.
The new tracker view gives 342 to 574 ps from the clock pin to
``ra_valid`` over its load and slew range, and its clock tree path
234 ps (lane) where it was about 150.

3. Consequences
===============

* The top's sign-off runs 1 and 2 of revision A read the short views, so
  their setup figures on partition outputs were optimistic and their hold
  figures pessimistic; the top's repair had put hold buffers on such paths
  (four on the path above, 158 ps). Both runs are superseded.
* The hand-off Liberty views of revision A were wrong in the same way.
* The partitions' own sign-off runs read their own parasitics and were
  not affected.

4. After the change
===================

With the views written from extracted wires, all four partitions rebuilt
(lane A route-9, tracker A route-4) and the top rebuilt on the new views
(route-32), the flat check (``make check-flat``, each level's netlist and
its sign-off parasitics) passes at the slow and the fast corner in both
modes on revision A. The worst slack on each side of each partition is
listed below (func mode, ps; the flat run against the views run).

=========  ======  ===========================  ===========================
Partition  Side    Setup at SS, flat / views    Hold at FF, flat / views
=========  ======  ===========================  ===========================
lane 0     input   86.6 / 83.9                  18.0 / 25.3
lane 0     output  62.2 / 63.1                  21.0 / 19.0
lane 1     output  61.3 / 62.0                  19.6 / 17.0
lane 2     output  28.7 / 29.1                  18.4 / 16.8
lane 3     output  33.7 / 34.3                  26.9 / 25.0
tracker    input   64.9 / 60.4                  24.3 / 33.5
tracker    output  36.5 / 38.6                  24.1 / 20.9
=========  ======  ===========================  ===========================

At the slow corner the two runs now agree within 5 ps on every side. At
the fast corner hold on the partitions' scan inputs reads 7 to 9 ps worse
flat than by the views, and setup on the lanes' outputs up to 19 ps worse;
both stay positive. The cause of those fast-corner differences was not
traced.

5. The ports' reference register
================================

Port budgets count from the register nearest the mean clock arrival, and
the flat session, which sees every partition register, chose another
register than sign-off, which sees the top's. In revision B the two lay
about 35 ps apart at the fast corner, and every port path through a
partition moved by that much. Both sessions now take sign-off's
registers of the mode and corner (``runs/top_closure.rst``, section 14).
With that, on the layouts of make signoff of commit 03acb6a, the flat
runs of both revisions pass, and flat reads 2.4 to 8.1 ps worse than the
views on each partition side (input hold, output setup), the views being
the optimistic side.

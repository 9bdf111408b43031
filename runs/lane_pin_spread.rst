.. ---------------------------------------------------------------------------
.. lane_pin_spread.rst
.. Lane ingress pins over the whole width, with the top
.. ---------------------------------------------------------------------------

=====================================================
Lane ingress pins over the whole width, with the top
=====================================================

These runs follow route-21 of the record of the top's west end. The lane's
south (ingress) pins, which took 44.3 of its 77.76 um, now spread over its
whole width in ``flow/lane/pins.tcl``, in the same order, on the same
layers and tracks. Both revisions of the lane were built again from the
floorplan (``make lane-views``), and the top of revision A was taken again
from synthesis on the new views, with the egress side's reset register
(``u_egress_reset``, RTL commit 82316a8) placed in the transport region.
Timing is at the slow and fast corners together (ps).

1. Pin row
==========

The row keeps its 154 slots of seven pins (616 on M3, 462 on M5) and its
order: page and shadow bits in pairs, the control pins in the middle. The
slots now stand evenly over the lane's width, with two slots left free at
each corner. The figures of the row are listed below.

=================  ==================  ==================
Figure             Before              Now
=================  ==================  ==================
Pins               1,078               1,078
Span               44.3 um             76.6 um (x = 0.59 to 77.16)
Density            about 24 a micron   14.1 a micron
=================  ==================  ==================

2. Lane
=======

The lane runs that decided something are listed below (flow gate figures,
``scripts/flow_gate.py``).

========  ========  ===============================  ==========  ========  ========
Run       Revision  Change                           Violations  Setup     Hold
========  ========  ===============================  ==========  ========  ========
route-6   A         last run (sign-off PASS)         0           +17.2     +7.7
route-7   A         pins spread to the corners       1
route-8   A         two slots free at each corner    0           +6.3      +7.5
route-2   B         last run                         0           +34.5     +7.7
route-3   B         two slots free at each corner    0           +29.3     +6.8
========  ========  ===============================  ==========  ========  ========

**route-7.** With the first slot at the lane's south-west corner, the
router's access wire to ``in_page[0]`` left the die on M4
((-0.011, 0.288) to (0.0, 0.312)), one violation that the finishing stage
refused, and three wires came within the abutment spacing of the edge.

**route-8.** Setup fell from +17.2 to +6.3 ps; the worst path is the one
that bound the last sign-off run (``in_valid`` into the arrival gate's
clock gate copy), since the control pins stay in the row's middle. The
lane has 23,353 cells (4,311.6 um2, 60.37%). The floorplan check of every
level of revision A passes (``make check-floorplan REV=a``), and so does
the flow gate of both revisions.

3. Top, revision A
==================

The top was synthesized again for the egress reset register (34,665
cells, 14,017 registers) and placed on the new lane views; the register's
two flops stand in the transport region, at x = 464 to 465 um. The run is
listed below.

============  ==========  ==========  ==========  ==========
Stage         Setup SS    Hold SS     Setup FF    Hold FF
============  ==========  ==========  ==========  ==========
placement     +74.5       (ideal)
clock tree    +5.6        +24.0       +146.9      +6.0
global route  -142.3                              (first)
after repair  -32.9       +16.6       +138.7      +4.2
============  ==========  ==========  ==========  ==========

**route-22.** The global route has no overflow. Its tightest area is now in
the east column ((451.4, 272.5) um, 121% of what detailed routing can
fill), not at the south band's west end. After repair, setup missed by
32.9 ps (TNS -740.7 ps), beyond the routing stage's gate of 15 ps, so the
stage stopped. The misses are input ports whose budget counts from the
mean register arrival, against a register arrival of 820.5 ps behind
``u_ingress.u_bind_gate`` and partition clock pins about 300 ps earlier
(``scan_in[1]`` to ``u_lane0``, -32.9 ps; ``evict_tdata[368]`` to the
eviction skid buffer, -27.7 ps; ``scan_in[3]`` to ``u_lane1``, -24.9 ps).
This is the clock tree's depth and balance, not the west end's wiring:
route-21 missed by 68.8 ps on the shadow inputs for the same cause.

**Trial on route-22's global routes.** A detailed route of the saved
``groute.odb`` (outside the make flow) closed: 35,320 violations in the
first pass, none after the fifth round, where route-7 ended at 2,142
(1,801 of them under lane 0's pin row). On extracted wires, before any
repair, setup was -7.6 ps and hold +4.6 ps. The repair on extracted wires
that the routing stage runs next, tried on that route as well, ended with
no router violation, setup +6.8 ps and hold +6.4 ps (60,539 cells,
63.28%). It left 659 pins over the slew limit of 150 ps (up to 256.5 ps),
most of them on the spine's stage outputs and their repeaters (146 in
stage 1, 97 in stages 2 and 3) and in the eviction skid buffer; the global
route after repair had 2,225, and the tree stage none.

4. Findings and open items
==========================

* The lanes' spread pin rows remove the west end's routing failure: the
  top's global routes of route-22 route in detail with no violation.
* The lane of revision A keeps +6.3 ps of setup at the flow gate, against
  +17.2 before. Its whole sign-off run on these views (run 5) passes every
  check of all 27, with setup +3.6 ps and hold +7.3 ps (run 4: +11.1 and
  +7.4), on the same worst path (``in_valid`` into the arrival gate's
  clock gate copy). Revision B was built again on the same script
  (+29.3 ps, +6.8 ps at the flow gate); its last whole run (run 2) was on
  the packed pin row and was not repeated here.
* The top still stops at the routing stage's gate on its input ports
  (-32.9 ps on global routes), while the detailed route of the same global
  routes read -7.6 ps before repair and +6.8 ps after it. The port budgets
  behind a tree about 14 buffers deep, or a gate that allows for the
  difference between the two estimates, are the open item.
* The spine's long stage outputs break the slew limit after routing
  (659 pins in the trial): the routing stage repairs no design rules on
  global routes (route-5), and repair on extracted wires did not clear
  them.
* No finishing stage, GDS, sign-off run or hand-off of the top was made.

.. ---------------------------------------------------------------------------
.. top_west_end_rev_a.rst
.. Top west end, partition clocks and reset registers, revision A
.. ---------------------------------------------------------------------------

===============================================================
Top west end, partition clocks and reset registers, revision A
===============================================================

These runs follow route-7 and route-8 of the record of the top's clock tree
and routing. They take the netlist with the partitions' reset registers
(commit 60d4607: ``g_lane_reset[k].u_stage`` and ``u_tracker_reset``),
which needs a new synthesis of the top (34,595 cells, 14,015 registers),
and try to clear the detailed route's 2,142 violations at the south band's
west end. Each run is ``make top-route REV=a`` on the partitions' routed
views of revision A, judged at global route as the routing stage does:
no overflow, and setup and hold within 15 ps of met. No run of this record
reached detailed routing.

1. Starting point
=================

In route-7, 1,801 of the 2,142 violations lay in x = 50 to 100 um,
y = 25 to 50 um. Lane 0 has 1,078 pins on its south edge, 616 on M3 and
462 on M5, within 44.3 um (x = 44.4 to 88.7 um in the top), about 24 a
micron. Under that row, in y = 30 to 43 um and x = 40 to 100 um, the
placement held 2,310 cells, 1,244 of them repair buffers and 993 the
output inverters of spine stage 1, which feed lane 0, lane 1 and stage 2.
The routing ECO (section 4) shows that the violations there are not
markers that a local reroute mends.

2. Runs
=======

The runs that decided something are listed below (slow corner, ps; tree is
the register arrival range of clk_core behind the tree builder).

========  ================================================  ==========  ========  ================================
Run       Change                                            Tree        Clock     Global route
                                                                        tree
========  ================================================  ==========  ========  ================================
route-9   west end to lane 0's east channel, rows cut       505-540               121 edges over, 151% at
          under every partition's pin span, reset                                 (27.4, 37.6)
          registers' regions, partition clocks hung
route-10  stage 1 over lanes 0 and 1                        421-461               4,786 tracks over, 400% at
                                                                                  (27.4, 53.6)
route-11  stage 1 from lane 0's west edge                   620-653     -18.6     no overflow; -249.8 / -110.5,
                                                                                  repair: GRT-0232
route-12  tree buffers at most 80 um apart                  612-646     +19.3     -195.5 / -70.4; after repair
                                                                                  -45.9 / +8.0
route-13  tree of BUFx8 and larger                          553-592     +26.6     -302.2 / -51.4; after repair
                                                                                  one edge over
route-14  rows cut under lanes 0 and 1 only                 491-537     +17.4     -459.9 / -257.7
route-15  route-7's regions and the reset registers         499-583     -101.9    -208.6 / -21.4 after repair
route-16  route-14, late partition pins moved earlier       491-537     +23.8     one edge over by one track
route-17  3 um beside the cut spans                         550-588     -38.9     -299.5 / -39.4; after repair
                                                                                  -298.8 / +5.6
route-18  route-15 with route-16's partition clocks         499-583     -188.9    -96.9 / -15.3 after repair
route-19  route-15, partitions balanced by the tree         406-647     -131.2    -50.7 / +2.0 after repair
          builder again, tree of BUFx8 and larger
route-20  core reset register in the band's middle          427-629     -23.7     -70.5 / +0.9 after repair
route-21  core reset free, its nets on M6 and M7            427-629     -1.1      -159.2 / -29.6; after repair
                                                                                  -68.8 / +0.4
========  ================================================  ==========  ========  ================================

**route-9.** The rows in a strip 4.32 um high under each pin span were cut,
so that no cell stands where the wires enter the pin row. The output
inverters and buffers then piled up west of lane 0's span: 1,227 of them
in x = 0 to 44 um, y = 30 to 43 um, with bins of 10 x 4 um holding 300 to
370 cells, and the global route overflowed there (capacity 30, usage 33
at (27.9, 36.5)).

**route-10.** With stage 1 spread under both lanes, repair led lane 1's
feeds round through the west channel (``rebuffer8548`` at (18.8, 44.3)
after lane 0's pin ``in_shadow[1]``, then ``rebuffer8549`` at
(109.9, 46.4) for lane 1): nine such nets crossed lane 0 at 105 gcell
edges each.

**route-11 to route-14.** With stage 1 from lane 0's west edge, the first
global route had no overflow, but timing on global routes fell far below
the tree stage's estimate. The slow wires run along the band's top beside
the cut strips: a clock branch from ``clkbuf_6_0_0_clk_core`` at
(126.6, 40.5) to ``clkbuf_7_0_0_clk_core`` at (33.2, 40.2), 93 um apart,
took 235.2 ps at a slew of 705 ps, and stage 1's output inverter
``_38665_`` at (74.8, 37.5) reached its next buffer 30 um away after
334.4 ps (72.9 fF). The router leads these nets far round the pin rows.

::

   _38665_/Y (INVx2_ASAP7_75t_L)        72.9 fF  slew 466.0  105.0
   rebuffer11227/A                               slew 1042.0 334.4
   u_spine.u_stage2.page_out[305]/D                          -459.9 slack

**route-15.** The regions of route-7 with the reset registers alone placed
at -84.0 ps (the core reset to ``u_ingress.count_pairing``) and the tree
at -101.9 ps. On global routes the tracker's scan ports missed by
208.6 ps: its clock pin came 72 ps after its target.

**route-16 and route-17.** A partition's clock pin that the first choice
reaches late now moves to an earlier net of the tree, by the delay that
its buffer was seen to take. The pins then lay within -20 to +25 ps of
their targets (route-16) and -35 to +26 ps (route-17), against 20 to
97 ps late before. With 1 um beside each cut span one gcell edge at lane
0's east pin end was one track over; with 3 um the placement moved, and
stage 1's feed to lane 0 took 308.6 ps of wire (79.3 fF) on global routes.

**route-18.** On route-15's placement the same choice left the partitions
39 to 109 ps late, since the register tree has no net that early near the
lane row's south edge; the tracker's and the lanes' scan ports failed.

**route-19 to route-21.** With route-7's regions, the partitions balanced
by the tree builder again and the reset registers in their regions, the
core reset from ``u_core_reset_sync.reset_q`` bound the layout. The
synchronizer's output register stood in the channel between lane 1 and the
tracker (192.3, 158.5), and its path to ``u_ingress.count_pairing`` took
20 repeaters (-101.9 ps behind the tree, route-15). Held in the band's
middle (route-20) it missed the east column's register files instead
(-70.5 ps on global routes). Left free, with its nets (599 of them, through
buffers and up to three reset gates) held to M6 and M7, the tree stage
closed at -1.1 ps (route-21); on global routes the misses moved to the
pairing counters into the framer's status registers across the die
(-159.2 ps) and, after repair, to the shadow inputs (-68.8 ps,
``shadow_tdata[400]``).

3. Partition clocks and hold
============================

The partitions' clock pins were taken off the tree with the register
files' pins and hung on the register tree at the mean of the shortest and
the longest clock path of each slow view (140.8 ps for a lane, 139.5 ps
for the tracker, at the fourth slew of the table), with a BUFx8 6 um below
the pin (route-9 to route-18). Hold buffers behind the tree fell from 5,629
(route-7) to 3,559 to 4,911. The pins landed 20 to 97 ps late on the first
choice; moved to an earlier net when late, they came within -35 to +26 ps
on two placements and 39 to 109 ps late on a third. Late partitions put
hold buffers on the spine's feeds under the lanes' pin rows, where the band
is most crowded, and their ports miss setup, so the tree builder's balance
(the partitions about 40 ps early) was kept. The tree stays 13 to 16
buffers deep (406 to 653 ps), since it reaches every register from the
west-edge port across the die; clusters of 32 sinks within 40 um
shortened it to 357 to 565 ps on route-19's placement, but with 79.7 ps of
slew at a register, and were not kept. A planned trunk was not built.

4. Routing ECO
==============

The routing ECO stage (``flow/top/eco.tcl``, ``make top-eco``), which the
finishing stage now follows, reads the
routed database, mends the router's markers, repairs timing on extracted
wires when it misses, and writes ``eco.odb`` for the finishing stage. On
route-7's routed database (the netlist before the reset registers) it
mended 27 of the 2,142 violations (2,115 left) and left setup at -26.4 ps;
the repair that followed was stopped by hand, since its reroutes grew the
count (985, 2,370, 3,221).

5. Findings and open items
==========================

* The pin row of lane 0 (and of lane 1 beside it) takes more wires than
  the band's top can bring to it: without cells under it (route-9 to
  route-17) the router leads the feeds and the clock round it, with cells
  under it (route-7) the detailed route leaves 1,801 violations there. A
  local fix that keeps both the pin row and the band's height was not
  found in these runs. Two changes outside the top's scripts would give
  it room: the lanes' south pins spread over the lane's full width (they
  take 44.3 of its 77.76 um, so their density would fall from 24 to about
  14 a micron), or a taller south band (an outline change, both
  revisions).
* The top's own logic takes the core reset straight from the synchronizer
  at both ends of the die (the ingress at the south-west, the egress
  register files at the north-east), within one cycle behind a tree of
  400 to 650 ps. A register stage for the egress side, as the partitions
  now have, would give each end its own cycle.
* The clock tree's depth: a planned trunk from the port is still needed.
* Fill, GDS, sign-off and revision B of the top were not reached; the
  committed files stop at the routing stage's gate (route-21).

The pictures of these placements were not made.

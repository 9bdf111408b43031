.. ---------------------------------------------------------------------------
.. plan.rst
.. Architecture, clocking, floorplan and budgets
.. ---------------------------------------------------------------------------

============================
Lympstone-WBE implementation
============================

1. Design
=========

Lympstone-WBE is the dirty-page write-back engine of a far-memory NIC. The
NIC carries two engines, one for each 400G port. Each engine takes pages
evicted from the NIC's local page cache with their clean shadow copies,
builds a compact frame of the changed words of each page, keeps the frame in
a ring until the remote memory node acknowledges it, and answers refault
queries from the host for pages whose frames are still in the engine. The
ports, formats and ordering rules are in the interface specification
("Lympstone-WBE interface specification"). This document gives the
structure, clocking, floorplan and budgets that implement it.

The engine is built in ASAP7 at a core clock of 1.35 GHz at the slow corner
(SS, 0.63 V, 100 C). It has three levels: the top ``wbe_top``, the lane
partition ``wbe_lane``, hardened once and placed four times, and the tracker
partition ``wbe_tracker``.

2. Levels and memories
======================

The levels and their macros are listed below.

=================  =====================  =========  =================================================
Level              Instances              Macros     Macro use
=================  =====================  =========  =================================================
``wbe_top``        1                      9          ``fakeregfile_64x64``: 8 for the egress FIFO,
                                                     1 for the acknowledgment FIFO
``wbe_lane``       4 (``u_lane0`` to 3)   4 each     ``fakeram_256x128``: the ring, one bank each
``wbe_tracker``    1 (``u_tracker``)      3          2 ``fakeram7_64x28`` frame records,
                                                     1 ``fakeram7_256x32`` segment scoreboard
=================  =====================  =========  =================================================

Every memory is reached through a wrapper in ``rtl/lib``. The kit's
simulation models of ``fakeram7_64x28``, ``fakeram7_256x32`` and
``fakeregfile_64x64`` are missing or have other ports than the macros' LEF
and Liberty views, so the project's own models in ``models/`` are used in
simulation; their pins were checked against each macro's LEF and Liberty.

3. Clocks and modes
===================

The clocks are listed below. The two clocks are asynchronous.

=============  =========  ==================  ===================================
Clock          Period     Setup uncertainty   Sinks
=============  =========  ==================  ===================================
``clk_core``   740 ps     22 ps               lanes, tracker, most of the top
``clk_tx``     1,000 ps   30 ps               egress FIFO read side, transport
                                              output, acknowledgment FIFO write side
=============  =========  ==================  ===================================

Hold uncertainty is 8 ps on both. Timing is checked with 5% derates, early
and late, on cells and nets. The modes are functional (``func``) and scan
shift (``shift``, both clocks at 10 ns, ``scan_en`` and ``test_mode`` high).

``clk_core`` enters on the south edge under the tracker, where its tree
branches to the two halves of the die, and ``clk_tx`` on the east edge
beside the register-file stacks. Tree cells stand at most 80 um apart, and
the tree's nets longer than 40 um are routed on M6 and M7. The tree
balances each partition's clock pin by the insertion delay of its timing
view, and each register file's clock pins lead their domain's registers by
100 ps, for the 50 ps of hold that the register files need.

All crossings between the clocks are in the top: Gray-coded pointers and
reset handshakes through two-stage synchronizers, and data read from the
two-clock register files after the pointers show it written. Each crossing
path is bounded by ``set_max_delay`` of one core period with the clock
latencies ignored, and has its hold check removed.

4. Resets
=========

Each reset pin goes to a synchronizer in its own domain: two stages, then an
early reset and, one cycle later, the main reset. Ready registers at the
ports take the early reset, so that no port accepts a transfer at an edge at
which the logic behind it is in reset. The core resets reach each partition through a register beside its pins
in the top and one more at the partition's boundary, so the partitions leave
reset two cycles after the top's own logic. Nothing reaches a partition in
that time: the ingress binds no page before the tracker has sent free tags,
and the refault port's logic takes the tracker's reset, its ready registers
falling with the top's early reset and rising with the tracker's. The egress
side at the north-east takes its core resets through a register of its own
too, one cycle after the rest of the top. ``test_mode`` holds every
synchronized reset inactive. ASAP7 scan flip-flops have no asynchronous
reset, so every register with a reset uses a synchronous one.

Each two-clock FIFO is reset as one unit. When either reset is asserted, the
FIFO's two sides are reset in turn through synchronizers, and neither side
transfers data until both resets are released. The minimum reset length of
64 cycles of each clock (interface 8.1) covers the synchronizers (2 cycles),
the early and main reset stages (2), the partition reset register (1), the
crossing of each reset into the other domain and its return (under 8 cycles
of the slower clock), and the clearing of every pipeline.

5. Data flow
============

5.1 Ingress and binding
-----------------------

Both streams enter two-entry skid buffers at their pins. The pairing logic
takes the two heads, checks them by the rules of interface 3.2, and at a
page's first pair binds its TID to a free tag and a free lane. A first pair
binds at the heads before its lane's FIFO has room, or from the second
entries of both buffers while the pair at the heads waits (interface 3.3),
so that a page's frame reaches the CAM within the 8 cycles that interface
7.2 allows whatever waits ahead of it. The lane of a page whose last pair,
or whose error pair, waits at the heads is free to that binding, since the
lane's FIFO keeps the two pages' pairs in order. Ring rows are
counted at the top for each lane: a binding takes 66 rows, the lane's frame
end report returns 66 minus the frame's rows, an abort report returns 66, and
the tracker's release returns the frame's rows. The 1,024-bit spine of page
and shadow beats runs from the binding logic west to east under the lane row,
as a chain of register stages about 200 um apart, and each lane takes its
beats from the nearest stage. Ingress FIFO credits absorb the spine's
latency. Each lane's frame-end report passes a register in the north band
over its lane and another where it enters the south band, so that the
binding logic's row-credit loop stays local; the credits absorb these two
cycles too.

5.2 Lane
--------

A lane takes ``LANE_BITS`` of page and of shadow in each cycle from its
four-entry ingress FIFO. It compares them word by word, compacts the changed
words, and packs them into 64-byte rows at a running offset. Whole rows are
written into the ring, four ``fakeram_256x128`` banks of 16 bytes of each
row, 256 rows in all. At a page's end the packer writes the last row and the
two header rows that it reserved at the frame's start. Bitmap and masks are
double-buffered, so pages run back to back. The ring reader takes send
commands from the tracker and streams the segment's rows to the egress chain.
The ring has one port: a waiting packer row wins it, at most one cycle in
four at 128 bits, and the reader takes the other cycles.

5.3 Tracker
-----------

The tracker holds the 64 frame tags, their states, pin counts and send
counts, the page CAM with its 64 x 64 order matrix, the frame records in two
``fakeram7_64x28``, and the segment scoreboard in one ``fakeram7_256x32``. Its
scheduler sends new segments and due retransmissions, its scanner visits the
256 scoreboard entries in turn for timeouts, and it releases each lane's
frames in binding order. The frames of one page are ordered by frame end:
three cycles after a frame's record is written, its page is compared with
every CAM entry, the frame links to the frame of its page that ended last,
and it becomes complete. The order matrix keeps the binding order, which
ranks the frames still being written, the newest of a page.

5.4 Egress and acknowledgments
------------------------------

The merge chain passes each lane in turn in the north band, one hop of a
register and a 2:1 select for each lane, and never interleaves segments. The
framer at the east end puts a header beat before each segment and writes the
packet into the egress FIFO, 64 entries of 512 bits in eight
``fakeregfile_64x64``, which the transport output reads on ``clk_tx``.
Acknowledgments and configuration writes arrive on ``clk_tx`` and cross in one
more ``fakeregfile_64x64`` to the decoder.

6. Refault pipeline
===================

The refault answer must be sampled at most 7 edges after the query is
accepted. The stages are listed below, counted from the acceptance edge *k*.

==========  ============================================================
Edge        Stage
==========  ============================================================
*k*         query in the pin register at the north edge
*k* + 1     tracker boundary register
*k* + 2     CAM compare of 64 entries, match vector registered
*k* + 3     newest match, state mask, pin, record address into the macro
*k* + 4     record read data and answer in the tracker's output register
*k* + 5     answer register at the pins
*k* + 6     answer sampled by the host
==========  ============================================================

This leaves one cycle spare against the bound. No stage may be added on this
path.

7. Rates
========

At ``LANE_BITS`` of 128 a lane takes a 512-bit beat pair in 4 cycles, so a
page in 256 cycles, and four lanes take one page every 64 cycles (47.4 ns). A
page with half its lines fully changed makes a frame of 2 + 32 rows, sent as
two segments with a header beat each: 36 beats, or 36 ns at one beat per
``clk_tx`` cycle. A fully changed page makes 66 rows and 70 beats, so pages
of that kind take at least 94.5 cycles each, limited by the egress.

A lane's ring holds 256 rows. With 66 rows reserved for the page being
filled and 34-row frames, five complete frames fit, and a lane completes one
frame every 256 cycles (189.6 ns), so a frame may wait up to 948 ns from its
completion to its release. With an acknowledgment round trip of 500 ns, the
segment transmissions (36 ns) and the wait behind other lanes' segments,
frames are released in time and the page rate holds. This is the round trip
that the testbench uses.

8. Power
========

The static IR-drop limit of 3% for each rail is shared out as 2.0% for the
top, from the bumps to the partitions' supply pins, and 1.0% inside each
partition. Macro power for analysis is 4 mW for each ``fakeram_256x128``,
1.5 mW for each ``fakeregfile_64x64`` and for the ``fakeram7_256x32``, and
0.8 mW for each ``fakeram7_64x28``, so 16 mW in each lane, 3.1 mW in the
tracker and 13.5 mW in the top.

Each partition's grid has M1 rails, M5 straps north to south, M6 straps east
to west that carry its supply pins, and M5 straps over each macro's M4 supply
pins. The top's grid has M1 rails and M5 and M6 straps for its own cells and
macros, M7 straps, and a mesh on M8 and M9, with vias down to each
partition's M6 pins. Its derivation follows.

The static drop budget is 3% of the 0.7 V supply per rail, shared between the
levels because their drops add. The top has 2.0% (14 mV) and each partition
1.0%. Sign-off measures the top with every partition and register file at its
own workload power, fed only at the bump landings on M9, with the kit's
resistances (0.401 ohm per square on M7 to M9, 6.3 to 17.2 ohm per via cut).

8.1 Current by region
---------------------

Each region draws the following current at sign-off's workload (power from
each level's own sign-off run).

=========================  =========  ==========  =========================================
Region                     Power mW   Current mA  Where it enters the top's grid
=========================  =========  ==========  =========================================
wbe_lane, each of four     39.8       56.9        41 M6 pin pairs, 5.4 um apart, under M7
wbe_tracker                29.3       41.9        41 M6 pin pairs, 5.4 um apart, under M7
fakeregfile_64x64, nine    8.0 each   11.4 each   M4 pins every 1.536 um over its height
Top cells                  52.0       74.3        M1 rails, M2 copy
Total                      312.6      447         161 bumps per net, 2.8 mA each on average
=========================  =========  ==========  =========================================

Note that the register files' M4 supply pins cover the whole macro height (19
VSS and 18 VDD stripes), not the south edge alone. The nine register files put
103 mA into the east column (x 442 to 501 um, y 160 to 305 um), about 17 mA
for each bump of a net there, six times the die's average. The south band's
west end draws about 5 mW per 1,000 um2, twice a lane's density.

8.2 Mesh resistance
-------------------

M8 and M9 are limited to 2 um width by the kit, and a 1.6 um strap is 0.25
ohm/um. With one strap per net every 21.6 um the mesh is 5.4 ohm per square
for each net. A bump that carries 17 mA then drops about 40 mV in spreading
alone, which is what sign-off saw at the east column. With a strap per net
every 5.4 um (four to a bump pitch, 1.0 um spacing for wide metal) the mesh is
1.35 ohm per square, a quarter.

8.3 Budget
----------

The budget below applies to the worst path, from a bump to a register file's
M4 pin in the east column, and for cells to their rails.

===========================  ==========  ===================================================
Layer                        Budget mV   Structure
===========================  ==========  ===================================================
M9 and M8 mesh               4.0         1.6 um straps every 5.4 um per net, on both layers
M7                           1.0         register files: three 0.544 um pairs over each
M6 and M5                    1.5         register files: M6 every 2.7 um, M5 every 1.08 um
Via stacks                   2.0         M4 to M8 over each register file, M2 to M5 for cells
Rails                        0.5         M1 and M2 at 0.54 um
Total                        9.0         1.3% of 0.7 V, against 14 mV (2.0%)
===========================  ==========  ===================================================

8.4 Grid
--------

The grid keeps the rails, the M6 straps every 5.4 um and the M7 straps every
10.8 um over the whole die. M5 goes from every 5.4 um to every 2.7 um for the
south band. M8 and M9 go from one strap per net every 21.6 um to every 5.4 um,
so M9 now reaches over the east column (the last pair was at x 480 to 483 um,
6 um short of the east register files). Each register file gets its own stack:
M5 every 1.08 um, M6 every 2.7 um and three M7 pairs, joined by vias from M4
up to the M8 mesh (126 VDD and 152 VSS M4 vias per register file, against 54
and 57 before). The cut pitches stay at 0.078 um from M6 to M7 and 0.114 um
from M8 to M9. The bump map's first column moves from x 6.38 um to 12.96 um,
which centres the 23 columns on the die and puts the last one at x 488.16 um,
beside the east register file column, and the M9 offset follows it (5.18 um
from the core's corner). Every offset counts from the die or from a register
file's own outline, so the partitions' widths can change under the grid.

8.5 Steps
---------

The trials below ran the drop analysis on the top's route-26 database of
revision A with the grid rebuilt on it; their scripts were not kept in the
repository, and the sign-off run of the rebuilt top gives the figure that
stands (``runs/signoff/``).

Each step was estimated with the router's drop analysis at sign-off's
instance powers, resistances and bump landings.
The first and the last were repeated with the sign-off's own analysis engine;
on the grid as built it gives exactly sign-off's figures.

========================================================  =================  =================
Step (trial)                                              Router VSS / VDD   Sign-off engine
========================================================  =================  =================
Grid as built (trial 0)                                   37.6 / 44.2        60.4 / 36.9
M8, M9 every 5.4 um, register file stacks (trial 1)       14.2 / 13.7        13.2 / 12.0
As trial 1, M7 every 5.4 um (trial 2)                     13.2 / 13.4        not run
As trial 1, M6 every 2.7 um (trial 3)                     11.2 / 13.0        not run
As trial 1, M5 every 2.7 um (trial 4)                     9.3 / 11.1         not run
As trial 1, M5 and M6 every 2.7 um (trial 5)              9.2 / 10.9         not run
As trial 5, bumps from x 12.96 um (trial 6)               6.5 / 8.8          not run
As trial 5, bumps from x 18.38 um (trial 7)               6.6 / 8.2          not run
As trial 4, bumps from x 12.96 um (trial 8)               8.3 / 8.9          9.3 / 8.3
========================================================  =================  =================

The sign-off engine puts the worst point of the new grid at register file bank
7 for VSS (9.3 mV, 1.33%) and bank 5 for VDD (8.3 mV, 1.19%), with the south
band's west end at 8.3 and 7.0 mV and the lanes at up to 6.8 mV. The router
gives the lanes 2.5 mV. M6 every 2.7 um would gain a further 1.8 mV on VSS but
takes a quarter of M6's tracks, and is left out. Revision B's routed database,
with revision A's powers, gives 36.1 / 40.3 mV on the grid as built and 7.2 / 8.6 mV on the new grid with the moved bumps.

8.6 Why VSS was worse
---------------------

On the grid as built the east register file column (x 489.5 to 497.8 um) had
no M9 above it. Each M9 pair starts with VSS, so the last VSS strap (x 480.3
um) lay 2.6 um further west than the last VDD strap, and the column's current
crossed 9 to 17 um of M8 at 0.25 ohm/um to reach it. Only one M7 strap per net
stood over each register file, VSS on the macro's west boundary. In the last
bump column the VSS bumps fall at y 205.2, 248.4 and 291.6 um, at the edges of
banks 7 and 6, while the VDD bumps at 226.8 and 270.0 um fall in their
middles. So VSS was worst at bank 7 and VDD at bank 5, north of the last VDD
bump row. The sign-off engine also gave VSS about twice VDD away from the east
column (18.6 against 9.6 mV at the lanes), where the router gave the two nets
alike; this difference between the two analyses was not traced. On the new
grid the two analyses agree within 1.2 mV at the worst point of each net.

9. Scan and clock gating
========================

Every register is a scan register except the first stages of the crossing
synchronizers and the first two stages of the reset synchronizers. The
chains are balanced within each partition and each clock domain of the top:
two in each lane, two in the tracker, two for the top's ``clk_core``
registers and one for its ``clk_tx`` registers, thirteen in all, each on its
own top port. Every register bank of eight bits or more that loads under a
common enable has an integrated clock gate, whose test enable is
``scan_en``.

10. Size
========

The sizes at the first synthesis of the full RTL are listed below
(``runs/synthesis.rst``). With ``LANE_BITS`` at 128 a lane has 15,927
synthesized cells, and at 64 it has 14,872, so 128 comes nearest to the
requirements' estimate of 55,000 and stays. The lane is smaller than that
estimate because its ingress FIFO holds the page beat with eight word-changed
flags rather than the shadow, and its datapath of two words a cycle needs
little compaction logic. The tracker is larger than its estimate of 35,000,
mostly in the CAM with its order matrix and in the per-segment states.

=================  =============  ===========  ==========  =============
Level              Estimate       Synthesized  Registers   Clock gates
=================  =============  ===========  ==========  =============
``wbe_lane``       55,000         15,927       7,856       94
``wbe_tracker``    35,000         50,771       10,619      205
``wbe_top`` own    25,000         34,467       13,933      42
Engine             280,000        148,946
=================  =============  ===========  ==========  =============

This specification therefore plans the engine at about 150,000 synthesized
cells and 28 macros. The design was neither padded nor cut to reach the
estimate.

11. Floorplan
=============

11.1 Outline
------------

Both partitions are sized for 60% final utilization from the first
synthesis, with an allowance of 15% for clock tree, repair and hold buffers
and the exact area of scan flip-flops; the derivation is in
``runs/floorplan_sizing.rst``. The partitions stand as five columns of equal
height, and the outline is chosen for a ratio of 1.6. The tracker's width
was then set in whole placement-grid steps (1.728 um) from its routed
utilization, to 72.576 um for 59.50%, and the west column widened by the
width that this freed, so that the die keeps its width. The figures of both
revisions as built are listed below (um; utilization of the final layouts
of lane A route-9, lane B route-4 and the trackers' route-4, at their
sign-off runs).

===============  ==========================  ==========================
Figure           Revision A                  Revision B
===============  ==========================  ==========================
Die              501.120 x 310.770 (1.613)   501.120 x 285.660
Strip            none                        25.11 (93 rows, 8.08%)
Lane             77.760 x 221.130            77.760 x 203.310
Tracker          72.576 x 221.130            72.576 x 203.310
South band       42.12                       42.12
North band       45.36                       38.07
West column      24.192                      24.192
East column      51.84                       51.84
Channels         6.912                       6.912
Lane use         59.93%                      65.58%
Tracker use      59.50%                      64.40%
===============  ==========================  ==========================

11.2 Regions
------------

The top's logic is held to regions of the outline, each found by script from
the placed partitions, the register-file stacks, the bands and the monitor.
The regions are listed below.

=================================  ==============================================
Unit                               Region
=================================  ==============================================
pairing, binding, first spine      south band, west end, in tiers with the
stage, shadow skid buffer          shadow pins under them
spine stages 1 to 3                south band, under lanes 0 and 1, the tracker,
                                   lanes 2 and 3
frame-end report stages            north band over each lane, and the south band
eviction skid buffer               west column, by the eviction pins
merge chain hops                   north band, over their lanes
refault port                       north band, over the tracker
framer, FIFOs, transport output,   east column, between the two register-file
acknowledgment decoder             stacks
=================================  ==============================================

The nine register files stand at the north-east in two facing stacks of five
and four, the west stack mirrored, so that both pin edges face the FIFO logic
between them. In each lane the four ring banks stand as two facing pairs in
the partition's northern four-fifths, their pin edges towards the logic in
the middle.

11.3 Monitor and pins
---------------------

The thermal and process monitor's keep-out is fixed at (8.64, 276.45) to
(38.64, 306.45) um, at the west end of the north band, so that no bus of the
top passes it. It blocks placement and routing on M1 to M5. The eviction pins
stand on the west edge, the refault pins on the north edge over the tracker,
the transport and acknowledgment pins on the east edge by the register-file
stacks, the shadow pins on the south edge under the band's west end, and
the ``clk_core`` pin on the south edge under the tracker. The
partitions have their ingress pins on their south edges and their egress,
tracker and scan pins on their north edges.

11.4 Revision B
---------------

Revision B removes a strip of 25.11 um from the south edge. The die keeps
revision A's frame and track origins and runs from y = 25.11 um to
y = 310.77 um. West, north and east pins and the monitor keep their
coordinates; south pins keep their x and move to the new edge. Every band
and partition keeps its width. The partitions scale their height by 0.9192,
rounded to rows, so a partition at 60% in revision A comes to about 65.3%
(65.58% and 64.40% as built). The south band keeps revision A's height of
42.12 um and the north band takes what is left, 38.07 um: with the south
band scaled like the rest (38.61 um), the top's detailed route of revision
B ended with 1,583 violations under lane 0's pin row, where the spine's
trunks leave the band's west end (``runs/top_closure.rst``, section 3).

12. Timing budgets
==================

The top's port budgets are the requirements' (Lympstone-WBE integration notes, section 4), counted from the mean clock arrival at the port registers. Every
partition port goes to or comes from a register in the partition, and the
partitions' constraints give their data ports 65% of the period outside the
partition (481 ps), from the longest partition-to-partition route of about
450 um at about 50 ps per 100 um of buffered wire at the slow corner. The
lane's egress ports take 50%, since the merge-chain hop stands over the lane.
Crossings between the clocks are bounded at 600 ps for Gray pointers and
handshakes into first synchronizer stages, since the skew between Gray bits
must stay under the source period, and at 740 ps for the FIFOs' last flags
and the reset pins.

13. Power feed
==============

The engine is fed at the chip's bumps on M9: VDD and VSS bumps alternate in
a checkerboard on a 21.6 um grid with 12 um pads, the first bump centre at
(6.38, 10.8) um in revision A's frame, each pad on a strap of its own net.
Revision A has 322 bumps (161 VDD, 161 VSS). Revision B keeps the same
positions and loses the row under the strip (149 VDD, 150 VSS).

14. Verification
================

The testbench (``tb/``) is written from the interface specification and
checks the engine against a reference model in twelve runs. The frame
protocol and the refault pipeline are model-checked (``make model``). The
sign-off command judges function, logic, timing, layout and the decks of each
level. The project's own checks cover what it does not: a scan shift through
every chain, a four-state run in which no control output is unknown after
reset, flat timing across the hierarchy, clock reports, the pin rule between
revisions, the static drop summed over the levels, equivalence of each
level's last netlist, and the floorplan and scan targets (``scripts/README.rst``).

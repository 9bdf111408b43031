=====================================
Top clock tree and routing, revision A
=====================================

These runs take the top of revision A from placement through its clock
tree to global and detailed routing, on the partitions' routed abstracts
(LEF and Liberty of their final layouts at SS, TT and FF, one corner a
session). Each was made by ``make top-route REV=a`` unless said otherwise;
global-route trials on a saved database are marked as such. Timing is at
the slow and fast corners together, with the constraints' 5% derates.

1. Clock tree
=============

The top's own stage (``flow/top/cts.tcl``) copies clock gates of more than
256 registers, builds location trees for the wide nets behind the reset
synchronizers, builds both clock trees with the partitions balanced by the
insertion delay of their views, and hangs each register file's write and
read clock on its own domain's register tree. The tree figures of the last
run (cts-3) are listed below (slow corner, ps).

==========================  ============  =============================
Figure                      clk_core      clk_tx
==========================  ============  =============================
Register arrival            563 to 595    175 to 194 (tree), mean 195
Partition clock pins        386 to 399    (none)
Register-file clock pins    about 26      about 26 ahead of the mean
                            ahead of the
                            mean
Hold buffers after repair   5,582         (with clk_core)
==========================  ============  =============================

The reset trees: 83 loads (6 buffers) and 224 loads (14 and 3).

The clk_core tree is 14 buffers deep and reaches the registers at a mean of
572 ps: the partitions' clock pins must lead the registers by their
insertion delay (``max_clock_tree_path`` 164 to 206 ps at SS), and the
tree balances every sink against the lane pins that lie furthest from the
west-edge clock port. The tree balances the partitions by the largest
insertion delay of their views, so their registers, at a mean internal
latency of about 138 ps, are clocked some 40 ps ahead of the top's. The
register files got only 26 ps of their 100 ps lead, since no tree net near
the east column arrives early enough.

2. Global route
===============

The runs that decided something are listed below.

========  ======================================================  ===========================
Run       Change                                                  Global route
========  ======================================================  ===========================
route-1   first run, regions of the placement record              235,677 tracks over
route-2   shadow skid, pairing and stage 1 in tiers under lanes   112,326 tracks over
          0 and 1
trial     region cut 0 on M2, M4, M6 under lanes 0 and 1           116,771 tracks over
trial     units in tiers at the south band's west end, shadow     4,346 nets for 4,015 tracks
          pins under them                                         around lane 1
trial     logic that feeds a partition left free                  no overflow (placed design)
route-3   after the tree and hold repair, cut 0.25                3,947 edges over by 4,486
route-4   cut 0.15 / 0.10 / 0.05                                  98 / 21 / 9 edges over
route-5   cut 0, repair_design on global routes                   89,340 buffers, GRT-0232
route-6   cut 0, setup repair only                                setup +5.4, hold -42.6
route-7   cut 0, setup and hold repair                            no overflow, +5.3 / +0.4
========  ======================================================  ===========================

**route-1.** The overflow lay in the south band between x = 50 and 200 um,
all of it horizontal. With the pairing at the west end and the shadow skid
buffer east of it over the shadow pins, the shadow data ran west to the
pairing and the spine back east through the same cut, at up to 2.3 times
the horizontal tracks of a gcell (capacity 17, usage 40 at (68.4, 11.4)).

**route-2.** With the units in tiers under lanes 0 and 1 the overflow moved
to x = 120 to 200. Counting the nets across a cut through the band showed
2,250 nets where the spine has 1,075 bits, all of them from stage 1: each
stage-1 output inverter feeds the lanes and stage 2, so the region logic
held it in stage 2's region at x = 195 to 275, and every lane feed ran
east to it and back under lane 1:

::

   u_spine.u_stage1.page_out[343]      at  43.2  29.2
     rebuffer5184 (BUFx4f)              at 135.6  29.3
       _38642_ (INVx2)                  at 196.5  29.0
         rebuffer14637 (BUFx3)          at 184.6  40.6
           rebuffer14638 (BUFx4)        at 131.2  40.6
             u_lane0/in_page[343]       at  74.8  43.3
           u_lane1/in_page[343]         at 159.5  43.3

Fix: the partitions' input pins count as a region of their own in
``flow/top/regions.tcl``, so such logic stays free; the shadow pins stand
under the south band's west end, and the shadow skid buffer, the pairing
with stage 0, and stage 1 take that end in three tiers, sized by their cell
area (385, 753 and about 430 um2). Each spine bit then leaves eastward as
one trunk past both lanes' pins, and a cut under lane 1 carries 1,180 nets
(2,280 before). The placed top then routed globally with no overflow, at
+44.3 ps after placement.

**route-3 and route-4.** Behind the clock tree and hold repair the
platform's capacity cut of 0.25 left 3,947 gcell edges over by 4,486
tracks, every one of them with free tracks, at the spine's west end and
where the merge chain passes the west register-file stack into the east
column. The top is now judged against the whole track count
(``flow/top/route.tcl``); the detailed route has to confirm it.

**route-5.** On global routes, repair_design read 19,003 nets into or over
the partitions as needing sharper edges and put in 89,340 buffers; setup
fell to -1,935 ps (u_lane3/in_page[139]) and the incremental route gave
up (GRT-0232). The top's routing stage no longer runs repair_design; the
tree stage has repaired the design rules.

**route-6.** Setup repair alone took setup from -111.6 ps (the early core
reset to u_lane0/reset_early through ten buffers) to +5.4 ps; hold, not
repaired, missed by 42.6 ps at the fast corner
(u_egress.hop[3].u_hop.skid_entry[154]).

**route-7.** With setup and hold repaired on global routes (6,385 delay
cells more, 64,896 cells, 63.57%) the top passed the route gate: setup
+5.3 ps, hold +0.4 ps, no overflow. The figures of each stage of this run
are listed below (ps).

============  ==========  ==========  ==========  ==========
Stage         Setup SS    Hold SS     Setup FF    Hold FF
============  ==========  ==========  ==========  ==========
placement     -96.4       (ideal)
clock tree    +11.3       +19.3       +144.1      +6.5
global route  +5.3        +19.3       +139.8      +0.4
============  ==========  ==========  ==========  ==========

3. Detailed route
=================

The detailed route of route-7 started from 54,727 violations and came down
to 1,929 after nine iterations and 1,502 after eleven; then it swung
between 996 and 4,716 and ended at 2,142 (DRT-9910: the layout does not
close). Of the 1,929 of iteration nine, 1,554 lay in x = 50 to 100,
y = 25 to 50 um: the east end of the south band's west end, where the
1,075 spine trunks leave stage 1 and lane 0's pin row stands above them
(971 shorts and 900 metal spacing, on M4, M2 and M6). The final 2,142 lie
there too (1,801 in that box; 1,010 end-of-line keep-outs, 432 end-of-line
spacing, 409 shorts). The global route's own warning pointed there (4.7%
of the die over what detailed routing can fill).

The repair on extracted wires gained nothing that held, and the stage wrote
``route.odb`` with setup -26.4 ps (TNS -26.4 ps, one end:
``u_spine.u_stage1.shadow_out[121]`` to ``u_lane1``, a spine trunk
detoured round the crowded box) and hold -2.4 ps at the fast corner. The
finishing stage refuses a layout with router violations, so no GDS was
written.

**route-8.** Since the same 1,190 trunks routed clean under lane 1, where
the band holds no cells, the crowding at the west end was taken for the
cause, and the west end was widened to lane 0's east channel (tiers 44 to
48% full). On the netlist of the latest synthesis, the core reset's tree
then missed at lane 0's reset pin: -70.4 ps behind the tree and -52.6 ps on
global routes (``u_core_reset_sync.reset_q`` to ``u_lane0``), beyond the
route gate, so this layout was not detail-routed and the change was not
kept.

4. Not done
===========

Fill, GDS and sign-off of the top were not reached in these runs, and
revision B was not started. The following are open.

* The funnel at the west end's east edge needs room: stage 1 spread over
  the full height of the band's west end, or the south band made taller
  (the plan's band sizing counted the spine's 1,075 bits once, but not
  the feeds of lanes 0 and 1 that leave beside it).
* The clock tree's depth (572 ps mean at SS) costs 5,582 delay cells
  behind the tree and 6,385 on global routes. The partitions are
  balanced by the largest insertion delay of their views, so their
  registers are clocked some 40 ps ahead of the top's. Hanging each
  partition's clock pin on the register tree at its mean insertion
  delay, as the register files are, is the next step.
* The resets: the early core reset to the partitions' reset_early pins
  (ten buffers, -111.6 ps before repair) has no planned tree, since its
  net has ten loads across the die, below the tree step's width of 24;
  the main core reset's tree is built by location alone and reached
  lane 0 70.4 ps late in route-8. A timing-driven trunk to the
  partitions' reset pins, or a pipeline stage in the reset to the far
  units, is needed.

Placement picture (revision A, this layout): ``top_rev_a_place.png``.

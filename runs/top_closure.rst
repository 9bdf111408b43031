==========================================
Closure of both revisions, class by class
==========================================

This record gives, for each class of violation that the whole sign-off
runs of revision A and the routing of revision B left open, the diagnosis,
the change and the figures before and after. Run names are those of
``runs/runs.csv``. Partition runs are at 8 threads, sign-off runs as named.

1. Flat timing against the views
================================

The cause was in the views: they were written without wires. The
comparison, the cause and the change are in ``runs/flat_timing_views.rst``.
All four partitions were rebuilt on the change (lane A route-9, lane B
route-4, tracker A route-4, tracker B route-4; the synthesized netlists
came out byte for byte the same as before), and the tops were rebuilt on
their views.

2. Tracker utilization
======================

The tracker ended revision A at 57.21% against the specification's 60%,
since its growth from synthesis to routing was smaller than the floorplan
sizing allowed. Its outline went from 76.032 to 72.576 um wide (two
placement-grid steps of 1.728 um), the west column took the 3.456 um, and
the die outline stayed as it was (501.12 x 310.77 um, inside the goal of
155,734 um2).

==========  ==============  ==============  ==========================
Revision    Before          After           Run
==========  ==============  ==============  ==========================
A           57.21%          59.50%          tracker A route-4, run 5
B           61.81%          64.40%          tracker B route-4, run 3
==========  ==============  ==============  ==========================

3. Revision B's detailed route
==============================

Revision B's route-1 ended its detailed route with 1,583 violations under
lane 0's pin row, where the plan had scaled the south band with the
strip to 38.61 um, 3.51 um lower than in revision A. Those violations
were not classified by layer and rule before the change below; the
layout of route-1 was not kept, so that classification is missing from
this record.

The south band carries the spine's 1,024 data bits and the escapes of the
lanes' south pin rows; the north band had 40% of its tracks spare in
revision A. In revision B the south band now keeps revision A's 42.12 um
and the north band gives up the rest (45.36 to 38.07 um; the monitor
keep-out still lies inside it). Route-2 and route-3 of revision B then
ended their detailed routes with no violation.

4. Static drop of the top
=========================

The derivation of the grid from the current of each region, the budget by
layer and the trials are in the plan (section 8). Route-28 took the grid
with core M5 straps every 2.7 um; its detailed route was clean, but the
denser M5 took tracks from the lanes' pin escapes on M5 (section 5), and
the core M5 went back to 5.4 um from route-29 on. The sign-off figure of
the rebuilt top is in section 7.

5. Slew limit of the top
========================

Every pin left over the 150 ps limit lies on a net that the router led
round under the partitions' pin rows in the south band (y of 31 to 46 um,
under lane 0 and lane 2), routed at two to eight times its placed length;
the drivers were repair buffers of the smallest size (BUFx2) and scan
flip-flops' QN. The figures are listed below (slow corner, pins over the
limit by the flow's own report).

==========  ================================================  ===========  ======
Run         Change                                            Routed       After
                                                              repair       ECO
==========  ================================================  ===========  ======
route-27    views with wires, new floorplan, old grid          18           9
route-28    new grid (core M5 every 2.7 um), repair of slew    137          66
            with 30% in hand at the tree stage
route-29    as route-28, core M5 every 5.4 um (trial)          26           not run
route-31    as route-29, BUFx2 barred from the tree stage      121,994      478
            on (detailed route did not converge)               violations
route-32    as route-29, BUFx2 barred in the repairs on        0            0
            extracted wires
B route-6   as route-32, revision B                            209          45
==========  ================================================  ===========  ======

The sign-off run of route-32 (section 7) read one pin over the limit
(177 ps at the slow corner), a BUFx3 whose net of 88 um placed was routed
at 237 um round the west channel; the flow's own extraction read it under
150 ps. In route-29 all 26 pins were on BUFx2 nets of 85 to 105 um. Barring the
cell from the tree stage on changed the repairs on global routes (setup
-43.6 ps after them, against +18.7 in route-29) and filled the south band
to 154% of what detailed routing can take; it is barred now only in the
repairs on extracted wires. Route-30 (with the cell barred from the tree
stage) stopped at global route with one edge over by one wire after the
repair, at lane 0's south-east corner; up to three such edges now go on to
detailed routing. Revision B's route-4 (the same change) stopped at the
timing gate (-40.1 ps, section 6), and route-5 was stopped by hand once
route-31's result was known.

Two more attempts on revision B's 45 pins did not help. Global-route
capacity cut on M2 to M5 in a 6 um strip under each partition (by half,
then by a quarter) left the first global route with 184 and 471 edges
over; an ECO held to 135 ps in place of 150 ended with 131 pins over
150 ps. Both were taken back.

6. Thin margins
===============

* The lane's port ``in_valid`` into the arrival clock gate's enable: +3.6 ps
  in lane A run 5, +32.5 ps in lane A run 7 (route-9, with the views and
  scan changes); still the lane's worst path in both revisions.
* Scan chain heads: each chain now starts at the clock-leaf cluster nearest
  its scan_in pin (lane 4.0 and 1.0 um, tracker 6.0 and 2.0 um from the
  pin, route-9 and route-4), and the partitions' scan port budgets follow
  from the top's (481 ps outside, 237 ps inside, as the data ports).
* The top's clock tree: 6 to 15 stages to a sink, latency 192 to 462 ps by
  the tree builder's estimate (route-28's tree stage). It is deep because
  the top's registers are balanced against the partitions' clock pins plus
  their own trees (234 ps in the lane's view). On revision B's route-4 the
  tree put two registers of the west column's skid buffers 107 ps apart
  and the path between them missed by 40.1 ps at global route. The trunk
  was not planned anew; this margin stays open.

7. Sign-off of the tops
=======================

Top A run 3 (``make top-signoff REV=a``, route-32, excerpt
``runs/signoff/wbe_top_a_run3.txt``) passed 27 of its 29 checks: timing
in both modes at every corner (setup +13.7 ps, hold +6.9 ps), the static
drop (12.8 mV on VSS, 12.5 mV on VDD, 1.83% and 1.78% against 2.0%, worst
in the south band's west end at x 58 um), DRC, LVS, routing, equivalence,
crossings, bench, coverage, mutants and gate-level simulation. It failed

* electrical: one pin over the slew limit, ``_57058_/A`` at 177 ps (slow
  corner) and 154 ps (typical), the net of a BUFx3 routed at 237 um round
  the west channel for a placed length of 88 um;
* clocks: the port registers' skew, 41.2 ps from the mean arrival against
  37 ps (5% of the period), 76 of 2,219 port registers over, the worst
  ``u_ingress.u_shadow_skid.entry0[263]`` at 489.6 ps against a mean of
  448.4 ps.

Two trials on the port skew were run on scratch copies of route-32's tree
stage and not kept: the tree builder's ``-max_skew`` at 20 ps in place of
30 built the same tree (its own skew figure 65.6 ps, which it let pass);
and of the 99 port registers later than the mean by more than 28 ps by
the tree stage's estimate, every one hung on one of four leaf buffers
that were already the largest (BUFx16f), so making leaf buffers stronger
has nothing to work on. The late registers need a tree whose branches to
the skid buffers start earlier; that was not built.

Top B run 1 (``make top-signoff REV=b``, route-6, excerpt
``runs/signoff/wbe_top_b_run1.txt``) passed 27 of its 29 checks: timing in
both modes at every corner (setup +24.7 ps, hold +8.3 ps), the clocks with
the port registers' skew, the static drop (12.3 mV on VSS, 11.6 mV on VDD,
1.76% and 1.65%), DRC, LVS, routing and equivalence with the same
synthesized netlist as revision A. It failed

* electrical: 27 pins over the slew limit at the slow corner (worst
  ``load_slew44137/A`` at 215 ps), the nets of section 5;
* gatesim: on the final netlist, from one of the three random starts
  (seed 2) in every run of the bench, the lane packer's assertion
  ``a_abort_in_page`` fired in lane 2 at 4 ns, within the first six
  cycles; the other starts, all ones and the synthesized netlist passed.
  The assertion arms on the first cycle at which the lane's reset reads 1,
  which a random power-up value of the top's reset stages can give ahead
  of the real reset; that this is what happened here was not traced.

The sum of the drops over the levels is 2.50% on VSS and 2.39% on VDD in
revision B, 2.65% and 2.63% in revision A (``make check-ir``), under 3%.
Flat timing passes in both revisions (``make check-flat``); in revision B
the flat run reads the lanes' outputs up to 45 ps worse than the views
(lane 1 to ``scan_out[2]`` at the fast corner: 136.6 against 181.3 ps of
setup slack), a difference that was not traced.

8. Gate-level simulation from a random start
=============================================

Top B run 1 failed gatesim on the final netlist from one random start
(seed 2) in every bench run: the lane packer's assertion
``a_abort_in_page`` fired in lane 2 at 4 ns. Every unit's assertions were
armed on the first cycle at which its reset read 1. Between a reset pin
and a lane's units stand the pin's synchronizer (two registers), the top's
reset stage and the lane's own reset register; from a random start these
four registers can hand a unit a reset of one to three cycles over state
that is still arbitrary, ahead of the real reset, which the bench holds
for at least 64 cycles (the interface's reset sequence). The assertions
then judged state that no reset had cleared.

Each unit's assertions now arm once its reset has been held for 8
cycles, more than the four registers can give and less than the reset
sequence's 64 (commit 1ae3055; the FIFO pointers' assertions, which arm on
the reset sequence's clear, are as they were). The change is in assertion
code alone: the synthesized netlists of all three levels are byte for
byte the same as before (``runs/frozen_netlist.rst``), so the layouts of
both revisions stand. Bench, coverage and mutants passed on RTL for all
three levels before the release run (``signoff run --only
bench,coverage,mutants``). The release run's gatesim results of both tops
are in section 10.

9. Port registers' clock skew of revision A
============================================

Top A run 3 failed the port registers' skew: 41.2 ps from the mean against
37 ps, 76 of 2,219 port registers over, all in the shadow skid buffer. A
report of the tree stage's estimate on the rebuilt route-32 (the release
run's layout, the same as route-32) grouped the port registers by leaf
net: clk_core's 2,220 port registers had a mean of 485.2 ps (slow corner)
and ran from 465.1 to 535.6 ps. The only leaves more than 25 ps from the
mean were the five of one clock gate copy,
``u_ingress.u_shadow_skid.u_entry0_gate.u_icg_copy_2``: three at 533.6 to
535.1 ps and two at 518.4 and 521.0 ps. The gate copy stands at (51.6,
36.2) um, its first tree buffer at (88.2, 4.9) um, between its two groups
of registers at x of 49 to 56 um and of 88 um, and the copy's leaves came
52 ps after that buffer's input, against 33 to 38 ps for the other copies.
The gate copies split a gate's registers into groups of equal count by
halving the longer side of their spread, so one group can hold two
distant clusters. The same late capture set the hold requirement of the
shadow inputs into these registers (-131.6 ps before hold repair at the
tree stage).

The top's tree stage now checks the port registers behind clock gates
(``flow/top/cts.tcl``, section "Port registers behind clock gates"): a
gate whose latest port register comes more than 25 ps after the mean has
its clock pin hung on the tree net of its own clock whose arrival, less
0.2 ps for each micron away, brings that register to 10 ps after the
mean. In revision A one gate qualified: the entry gate's copy 2 moved from
``clknet_leaf_15_clk_core`` (375.2 ps at its pin) to
``clknet_leaf_5_clk_core`` (driver at 339.4 ps, 1.8 um away), and the port
registers came to 464.2 to 507.8 ps about a mean of 483.1 ps (estimate of
the tree stage). In revision B no gate qualified (latest port register
20.8 ps after the mean), and its tree stage wrote the same database as
before, byte for byte.

The rebuilt layout of revision A (route-33) finished with setup +32.2 ps
(route-32: +19.3 ps) and hold +6.5 ps, 57,838 cells against 59,586, and no
router violation. Two partial sign-off runs on it gave: clocks passed, 16
of 16 items (``--only clocks``), with the port registers' skew at 17.5 ps
against 37 at the slow corner (0 of 2,219 over; mean 449.8 ps, the
farthest ``u_ingress.u_shadow_skid.entry1[38]`` at 432.3 ps), 16.2 ps at
the typical and 15.6 ps at the fast corner; slack passed in both modes at
every corner (``--only clocks,electrical,slack``, whose clocks check was
stopped before it ended so that the release run's top sign-off could
start); and electrical found five pins over the slew limit at the slow
corner in place of one:
``_57058_/A`` at 185 ps, as before, and four of 153 to 156 ps on nets of
INVx1 and BUFx3 drivers in the south band under lane 0's pin row (y of 37
to 41 um), which the router led down to y of 26 um and back. The flow's
own final report lists the same four (163 to 169 ps) among nine pins
over; the routed repair's rounds could not route their new cells and took
them back (RCX-0953).

``_57058_/A`` is a different case. Its net runs from a BUFx3 in the west
column to a NOR2 in the channel east of lane 0 (88 um placed) and goes
round lane 0 through the north band on M6 and M7 (237 um, 3.2 kohm,
29.5 fF). With sign-off's own SS parasitics read into the flow's timer,
the flow reads 119.6 ps at the pin where sign-off reads 185.3 ps: the two
timers degrade a slew along a resistive wire differently, and the flow's
repairs, which judge slew by the flow's timer, leave such nets alone.

10. Release 1.0 run
===================

The release run (``runs/release_1.0.rst``, commit 1ae3055) rebuilt every
level of both revisions from an empty build folder. The tops' layouts came
out the same as route-32 and route-6 (setup, hold and cell figures equal),
and their sign-off runs gave the same figures as top A run 3 and top B
run 1. Top A run 4 failed the port registers' skew (41.2 ps, section 9)
and left the one slew pin open; top B run 2 passed 28 checks, the
gate-level simulation among them (24 of 24 items, every random start,
after the change of section 8), and left its 27 slew pins open: SIGNOFF
OPEN. The own checks passed on both revisions.

11. Revision A after the release
================================

Top A run 5 (excerpt ``runs/signoff/wbe_top_a_run5.txt``) is a whole
sign-off run of route-33 (commit bccd9fb's flow) in a build folder whose
partitions are the release run's layouts, copied, without the partitions'
sign-off runs. It ended in SIGNOFF FAIL with 27 checks passed: clocks pass
(port registers' skew 17.5 ps at the slow corner against 37, 0 of 2,219
over), slack passes in both modes at every corner (setup +47.5 ps, hold
+4.5 ps), and the gate-level runs, DRC, LVS, routing, grid and equivalence
pass. It failed:

* levels: "no run of its own has judged this GDS" for both partitions,
  since that build folder held no partition sign-off run. With the release
  run's partition runs copied in (lane A run 8, tracker A run 6, which
  judged the same GDS), a run of ``--only levels`` passed 2 of 2.
* Without the partitions' runs the power check took the partitions'
  power from their Liberty alone: 123.9 mW in place of the release run's
  311.1 mW (macros 71.8 mW against 259.0 mW). Run 5's power and static
  drop figures (1.80% on VSS) therefore count too little current and are
  not taken as results; its rows are not kept in ``runs/signoff.csv``.
  A partial run on route-33 with the partitions' runs copied in
  (``--only power,ir,levels``) passed all three: 311.0 mW (macros
  259.0 mW), static drop 1.84% on VSS and 1.72% on VDD against 2.0%,
  levels 2 of 2.

and left electrical open with five pins (section 9). Taken together, run 5
and the partial runs leave route-33 with electrical as its only open
check; no single whole run shows that.

One attempt on those pins was run on a scratch copy and not kept: the
routed repair (``flow/top/route.tcl``) with 30% of the slew limit in hand
in place of 5%, the share by which the two timers can differ on a
resistive net (section 9). Its layout (route-34, revision A only) finished
with setup +32.2 ps and hold +6.5 ps and 57,943 cells; a partial sign-off
run (``--only electrical,slack``) passed slack and found one pin over:
the four pins under lane 0's pin row were mended, and ``_57058_/A`` stayed
at 185 ps. That net belongs to the core reset's tree, which is kept to M6
and M7 (``flow/top/cts.tcl``); the partitions block M1 to M6 and M7 runs
north to south, so a net of the top crosses no partition east to west and
goes round through a band. Its driver, a repair buffer, stands in the west
column and its load in the channel east of lane 0. The margin change was
not kept, since it changes both revisions' layouts, and neither a whole
run of route-34 nor a rebuild of revision B fitted in the time left.

12. Slew pins of both revisions after the release
=================================================

Diagnosis. With sign-off's own SS parasitics of top B's release layout
read into the flow's timer, the flow read the same slew as sign-off
(within 0.5 ps) on 24 of the 27 pins that the release run found over the
limit. The other three (``load_slew44137/A`` 215 ps, ``wire43146/Y``
214 ps, ``_57058_/A`` 157 ps) are on nets of the ``test_mode`` port,
which both the flow and sign-off hold by case analysis in the functional
mode: the flow's timer read them at 19.6, 0.0 and 82.1 ps. With
``test_mode`` and ``scan_en`` left free in the same session it read
215.1, 214.0 and 157.8 ps. The difference that sections 9 and 11 put down to
the two timers' handling of a resistive wire is this case analysis: the
flow's repairs did not see those nets at all. ``_57058_/A`` in revision A
is such a net too: its driver chain starts at the ``test_mode`` port (two
repair buffers in the west column), and its NOR2 load, in the channel
east of lane 0, takes the core reset synchronizer's early output on its
other input; section 11 called it a net of the core reset's tree.

The other 24 pins are of the class of section 5: nets in the south band
under the lanes' pin rows (y of 52 to 66 um in revision B, just below the
partitions). The nets of the 45 pins over the limit in the flow's final
report of that layout run two to five times their placed length
(scan flip-flops' QN nets of 11 to 19 um placed and 44 to 68 um routed,
inverters' and repair buffers' nets of 35 to 90 um placed and 87 to
131 um routed). The routed repair's rounds there put most of their new cells
back (RCX-0953: the route of a round left up to 3,701 violations). A
count on the tree stage's layout of revision A found 13,898 nets with a pin in
the 15 um under a partition's south edge, 5,056 of them with a driver of
the smallest size (3,044 scan flip-flops SDFHx1, 1,928 INVx1).

Changes (``flow/top/route.tcl``, ``flow/top/eco.tcl``,
``flow/top/detours.tcl``, ``flow/top/finish.tcl``):

* Nets round a partition: before global routing and again behind the
  repair on global routes, every load that a partition separates from its
  driver (both within the partition's height, the partition between them)
  gets a BUFx4f on the way round, at the middle of the detour, just
  outside the partition's nearer end. In revision A this is the one net
  of ``_57058_/A`` (a buffer at 68.3, 265.3 um, north of lane 0); in
  revision B none. The stage's log counts the nets left with a detour
  after the routed repair (0 in both).
* ``test_mode`` is left free in the routing and ECO stages and in the
  finishing stage's reports. It gates only the resets (reset and
  ``~test_mode``), selects no clock, and has no input delay, so it starts
  no timed path. Left free in the tree stage as well (route-35, and
  revision B's route-7), the tree stage's repair changed the south band's
  placement, and revision B came out of the routing stage with 639 pins
  over the limit in place of 209; the tree stage keeps it held.
* The routing stage's repair on extracted wires keeps 30% of the slew
  limit in hand in place of 5%.
* The ECO stage's repair routes every round that gains anything
  (``-all_gains``) and keeps 5% in hand: with 30% (route-36), revision
  A's ECO rounds were undone and 10 pins stayed over.
* The routing stage's timing gate before detailed routing is 60 ps in
  place of 45: revision B's route-7 read -45.5 ps at global route on
  ``scan_in[5]`` to lane 2, the path class of section 6, which the
  release layout of revision B had brought to +24.7 ps at sign-off.

Runs (slow corner, pins over 150 ps by the flow's final report, with
``test_mode`` free from route-35 and B route-7 on; setup and hold from the
same report):

==========  ==================================================  =====  ======  ======
Run         Change                                              Pins   Setup   Hold
==========  ==================================================  =====  ======  ======
route-33    release flow and the tree stage's gate step (A)     9      +32.2   +6.5
route-35    test mode free from the tree stage on, routed       10     +15.3   +6.9
            repair at 30% (A)
route-36    test mode free from the routing stage on, detour    10     +38.0   +6.1
            buffers, routed repair at 30%, ECO at 30% with
            every gain routed (A)
route-37    as route-36, slew repaired on global routes (A;     none   none    none
            3,804 buffers; stopped at 112,200 router
            violations)
route-38    as route-36, ECO at 5% with every gain routed (A)   1      +38.0   +6.1
B route-6   release layout of revision B                        45     +9.8    +8.2
B route-7   as route-35 (B; stopped by hand in the ECO stage,   639    -4.6    +9.0
            the count is the routing stage's)
B route-8   as route-36 (B)                                     6      +13.7   +9.9
B route-9   as route-37 (B; 4,124 buffers; stopped at 104,961   none   none    none
            router violations)
B route-10  as route-38 (B)                                     4      +8.5    +9.9
==========  ==================================================  =====  ======  ======

Route-33's and B route-6's counts are from their reports with
``test_mode`` held, and miss the nets of that port. Route-37 and B
route-9 repaired slew on the global routes (``repair_design`` with 10% in
hand, BUFx2 barred, ahead of the repair of setup and hold): the global
route's own estimate then had 104 and 82 pins over in place of about
2,600, and setup +27.2 and -18.8 ps, but the detailed route of the south
band did not converge, as with route-31 (section 5). Both were stopped
and not kept.

Route-38 and B route-10 are the layouts of this flow (commit noted in
the run table). Their pins left over, by the flow's report:
``load_slew39179/A`` at 182.1 ps (A; an INVx1 net of 14 um placed and
57 um routed under lane 0's pin row, x of 60 um); in B
``load_slew43619/A`` at 162.0 ps, a scan flip-flop's QN net
(``u_spine.u_stage1.shadow_out[381]``, 160.9 ps at both ends) and
``load_slew42701/A`` at 151.8 ps. No resizing of drivers on the routed
layout was made for them.

13. Sign-off of route-38 and B route-10
=======================================

``make signoff`` of commit 03acb6a in the build folder of the release run
(every stage keyed by the content of its inputs: the partitions' layouts
and views and the tops' layouts were taken as built, the tops' being
route-38 and B route-10; every sign-off run ran again, since the pending
list is among their inputs). It started at 20:47 UTC on 2026-12-26.

* Lane A run 9, tracker A run 7, lane B run 6, tracker B run 5: SIGNOFF
  PASS, 28 checks each, with the release run's figures.
* Top A run 6 (``runs/signoff/wbe_top_a_run6.txt``): SIGNOFF OPEN, 28
  checks passed, electrical open. One net is over the slew limit at the
  slow corner: ``load_slew39179/A`` at 170.6 ps and its driver
  ``_38736_/Y`` (INVx1) at 169.3 ps, the net that the flow's report
  read at 182.1 ps. Setup +61.0 ps, hold +5.5 ps; clocks pass with the
  port registers' skew at 19.9 ps against 37 (slow corner, 0 of 2,219
  over); static drop 1.81% (12.68 mV) against 2.0%; power 311.3 mW;
  levels pass 2 of 2 with the partition runs of this make.
* Top B run 3 (``runs/signoff/wbe_top_b_run3.txt``): SIGNOFF OPEN, 28
  checks passed, electrical open. Two nets are over the slew limit at the
  slow corner: ``load_slew43619/A`` at 156.2 ps, and the net from
  ``u_spine.u_stage1.shadow_out[381]``'s QN to
  ``u_spine.u_stage1.shadow_out[442]``'s SI at 155.0 ps at both ends
  (the release layout's run 2: 27 pins, worst 215.3 ps). Setup +23.6 ps
  (``scan_in[5]`` to lane 2, section 6), hold +9.2 ps; clocks pass with the
  port registers' skew at 21.5 ps (slow corner, 0 of 2,219 over); static
  drop 1.74% (12.16 mV); power 311.9 mW; levels pass 2 of 2.

The slew class of sections 5 and 12 is thus down to one net in revision
A (170.6 ps) and two in revision B (156.2 and 155.0 ps), all in the south
band under the lanes' pin rows, where the routed repairs' new cells do
not route. They stay in ``signoff/pending`` with the attempts listed
there. The rule of the closure work, no upsizing on the routed layout for
this class, was kept.

The project's own checks of the same make: revision A passed all of them
(scan shift through every chain, four-state reset, flat timing, clock
reports, pin comparison, IR sum, equivalence, floorplan and scan checks).
Revision B passed all but flat timing: at the fast corner, in both modes,
the hold of ``scan_in[2]`` into lane 1's chain head
(``u_lane1/u_reader.arrival[18]``, SI) reads -0.56 ps flat against
+38.35 ps through the views, a gap of 38.9 ps that the other lanes' and
the tracker's scan inputs of revision B share (38.9 to 39.4 ps); in
revision A the same comparison differs by 3.4 ps, with another chain head
(``u_packer.fe_tag[1]``). Sign-off, which reads the views, passes hold
there (top B run 3, +9.2 ps worst). The lane's fast-corner view gives
``scan_in[0]`` a hold requirement of 85.3 ps in revision B against
100.0 ps in revision A (first entry of each table), so the gap sits in
revision B's view or in what the flat run reads inside that lane; which
one is not settled, and the miss is open (make signoff of commit
03acb6a, log of that make).

14. Flat timing of revision B: the ports' reference register
=============================================================

The miss of section 13 was compared stage by stage on one path,
``scan_in[2]`` to ``u_lane1/u_reader.arrival[18]`` (SI), func mode, fast
corner, in the flat session and in the views session of the flat check,
on the layouts of that make (top B route-10, lane B run 6, tracker B run
5). Figures in ps:

=============================================  ========  ========
Stage                                          Flat      Views
=============================================  ========  ========
Input delay's reference (clock at a register)  247.42    282.28
Port to lane 1's ``scan_in[0]`` pin             19.66     19.51
Capture clock at lane 1's clock pin            165.75    165.57
Slew at lane 1's clock pin                      36.8      36.4
Inside the lane: hold requirement at the pin    93.88     89.87
Slack                                           -0.56    +38.35
=============================================  ========  ========

(Inside the lane, flat: the clock pin to the register's CLK, 159.73, plus
the library hold time, 6.83, less the three hold buffers, 72.68; views:
the view's hold arc at those slews.) Up to the lane's pins the two
sessions agree within 0.2 ps; inside the lane they differ by 4.0 ps.
The remaining 34.9 ps is the reference of the port budgets. The SDC
counts every port budget from the register nearest the mean clock
arrival (``at_mean_arrival``, from sign-off's SDC helpers). Through the
views, as in sign-off, the partitions' registers are inside Liberty cells
and the mean is over the top's registers; read flat, every partition
register joins the mean, and the session chose a register of lane 2,
``u_lane2/u_ingress.g_entry[1].entry[178]`` (247.42:283.89 early:late),
where sign-off had chosen ``u_ingress.u_shadow_skid.entry0[195]``
(277.60:317.12). Every input and output budget of the flat session moved
by the distance between the two, which is why every scan input of revision
B read about 39 ps worse flat (and every output about 40 ps worse for
setup), while revision A's two choices lie 0.1 ps apart (254.92 against
255.04). Neither the views nor the partitions' clock entries were at
fault: the net from a lane's clock pin to its first tree buffer is the
same in both sessions.

The fix is in the flat check (``scripts/flat_timing.tcl``): both sessions
take the reference registers that sign-off chose for the mode and corner,
read from sign-off's constraints as read
(``build/signoff/wbe_top-REV/timing/MODE/CORNER/effective.sdc``), so that
both time one set of budgets and differ only where the views do. The
check stops without that file, on a port delay with no reference pin, and
on a clock with two; ``make check-flat-fails`` shows it failing on such a
file (``tests/cases/flat_reference_unreferenced.sdc``). The log of each
session names sign-off's register, the one the session would have chosen
itself, and the clock arrival at both.

After the change, on the same layouts (``make check-flat``, 00:38 UTC on
2026-12-27), both revisions pass at the slow and the fast corner in both
modes. The same path reads +29.62 ps flat against +33.67 ps through the
views. Over all partition sides, flat less views:

========  ===================  ===================  ===================
Revision  Input hold           Output setup         Worst flat slack
========  ===================  ===================  ===================
A         -2.7 to -5.8 ps      -3.8 to -6.5 ps      +17.15 ps (hold, FF)
B         -4.1 to -6.1 ps      -2.4 to -8.1 ps      +19.76 ps (hold, FF)
========  ===================  ===================  ===================

The views are thus optimistic by up to 6.1 ps on input hold and 8.1 ps on
output setup; the cause of that remainder was not traced, and the top's
margins on those paths (at least +17 ps flat) cover it.

A finding that stays: in revision B, the mean clock arrival over every
register (partitions included) lies about 32 ps before the mean over the
top's own registers at the fast corner (265.7 against 297.4 ps, the
mid-points of the two registers above), against 0.1 ps in revision A.
Counted from the mean over every register, revision B's port budgets
would start 32 ps earlier, and the hold of its partitions' scan inputs
would read -0.56 ps at the worst (``scan_in[2]``, above). Sign-off counts
from the top's registers, and the check now follows it.

15. Slew at the slow corner after the ECO stage: the population
================================================================

To judge where a next attempt on the slew class could act, the slew of
every pin of the tops' final layouts (route-38, B route-10) was read in
the flow's timer at the slow corner, once with sign-off's SS parasitics
(``build/signoff/wbe_top-REV/parasitics/SS.spef`` of the make of section
13) and once with the flow's own extraction, ``scan_en`` and
``test_mode`` left free. Nets with a pin over 120 ps (one count a net):

==========================  ======  ======  ======  ======  =====
Reading                     120s    130s    140s    150+    All
==========================  ======  ======  ======  ======  =====
top A, sign-off's SPEF      892     314     21      1       1,228
top A, flow's extraction    1,173   698     221     1       2,093
top B, sign-off's SPEF      874     379     28      1       1,282
==========================  ======  ======  ======  ======  =====

The flow's extraction reads these pins 0.4 to 8.8 ps over sign-off's
(one pin of the 40 worst read 4 ps under), so the flow's reports are the
pessimistic side here, as for ``load_slew39179/A`` (182.1 against
170.5 ps). The repairs leave a shelf of pins just under the ECO stage's
target of 142.5 ps (5% in hand) rather than under the routing stage's
105 ps (30%): the routing stage's repair takes back the cells that do not
route, and the ECO stage mends only what lies over its own target. Most
of the shelf's nets lie in the south band within 15 um of the partitions'
south edges, where their routed length is two to four times their placed
length (top A: 14.4 um placed and 57.4 um routed for the one net over
150 ps; top B: 6.4 and 58.8 um, a scan flop's QN).

Within 15 um of the partitions' south edges, 13,882 nets of top A have a
pin (13,883 in B), and 8,775 of them are driven by BUFx2, SDFHx1 or INVx1
cells (8,874 in B), so that a rule on drive strength there before routing
would resize about 60% of the band's cells; it was not tried. What the
records so far point to is the capacity under the pin rows (each lane has
1,078 pins on its south edge, on M3 and M5, about every second track):
placement density there, or the band heights of revision B, which the
plan's rules allow to be divided again. Neither was run in this session;
both change every later stage of the top, and the second both partitions
of revision B too.

16. A buffer beside the driver of each net left over the slew limit
===================================================================

Cause. The one net of top A over the limit, ``_18072_``, runs from an
INVx1 (``_38736_``, at 60.1, 37.3 um, 6 um under lane 0's south edge) to a
BUFx4 at 79.0, 38.6 um. Its global route was 22 um; the detailed router
laid it at 57 um, on M5, M6 and M7. The ECO stage's repair saw the slew
and put its buffer (``load_slew39179``, an HB1xp67) by the load, as
``repair_design`` does by the net's placed Steiner tree, which knows
nothing of the router's detour: the INVx1 still drove the whole detour to
the new buffer (182.1 ps in the flow's report, 170.6 ps in sign-off run
6). Top B's nets are of the same kind: a scan flip-flop's QN
(``u_spine.u_stage1.shadow_out[381]``, SDFHx1) with 6.4 um placed and
58.8 um routed, and an INVx2 net of 19.4 um placed and 75.0 um routed.
The routing stage's and the ECO stage's repairs add dozens of buffers a
round in the south band, and most of them do not route there and are
taken back with their round (section 15).

Change (``flow/top/slew_eco.tcl``, the last step of the ECO stage): each
net that still has a pin over its slew limit (flow's extraction, slow and
fast corners, ``scan_en`` and ``test_mode`` free) gets a BUFx4f beside its
driver (``insert_buffer -net``), so that the weak driver sees a short net
and the buffer drives the wire that the router laid. The buffers are
placed and routed as one trial a round (``follow_edits -detailed``), which
is kept only if it leaves no router violation, fewer pins over the limits
and no new miss of setup or hold; rounds go on while pins stay over the
limit, three at most. No cell is resized.

Result (flow): route-39 (top A) took one buffer, on ``_18072_``; B
route-11 took two in its first round, which lengthened one neighbour,
``_01167_`` (a scan flip-flop's QN, 152.6 ps), and one more in its second.
Both end with no pin over a limit and no router violation, setup and hold
as before (A +38.0 and +6.1 ps, B +8.5 and +9.9 ps, flow's figures).

Result (sign-off, ``signoff run --only slack,electrical``, each with its
own output folder, on route-39 and B route-11 with the pending list of
the commit before): electrical passes on every slew, capacitance and
fanout item in both revisions; its one failing item was the pending list's
row, under which nothing failed any more. The worst slew at the slow
corner is 146.5 ps in revision A (``rebuffer13230/A``) and 145.2 ps in B
(``_39015_/A``), against 150. Slack passes: setup +61.0 ps and hold
+5.5 ps (A), +21.5 and +9.0 ps (B). The two electrical rows are taken out
of ``signoff/pending``.

What stays: the router's detours under the partitions' pin rows
(section 15) are not removed, only buffered where they break the limit;
about 40 pins of each top read 138 to 147 ps at the slow corner in
sign-off, so a later change of the band or its placement can bring the
class back, and this step is then the first to look at.

17. Sign-off of route-39 and B route-11
=======================================

``make signoff`` of commit 5cebd35 in the build folder of the release run
(every stage keyed by the content of its inputs: the partitions' layouts
and views were taken as built, the tops' ECO and finishing stages ran
again with the step of section 16, and every sign-off run ran again, since
the pending list had changed). It ran from 01:33 to 04:51 UTC on
2026-12-27 and ended with exit status 0.

* Lane A run 10, tracker A run 8, lane B run 7, tracker B run 6: SIGNOFF
  PASS, 28 checks each, with the figures of their runs of commit 03acb6a.
* Top A run 7 on route-39 (``runs/signoff/wbe_top_a_run7.txt``): SIGNOFF
  PASS, 29 checks. Setup +61.0 ps, hold +5.5 ps; worst slew 146.5 ps at
  the slow corner (``rebuffer13230/A``); port registers' skew 19.9 ps
  against 37; static drop 1.81% (VSS) against 2.0%; power 311.3 mW; levels
  pass 2 of 2 with the partition runs of this make.
* Top B run 4 on route-11 (``runs/signoff/wbe_top_b_run4.txt``): SIGNOFF
  PASS, 29 checks. Setup +21.5 ps (``scan_in[5]`` to lane 2), hold
  +9.0 ps; worst slew 145.2 ps (``_39015_/A``); port registers' skew
  21.5 ps; static drop 1.74% (VSS); power 311.9 mW.

The project's own checks of the same make pass on both revisions: scan
shift through every chain of every level, the four-state reset check,
flat timing across the hierarchy (worst flat slack +17.07 ps in revision
A, +19.76 ps in B; flat less views from -6.5 to +4.3 ps in A and -8.1 to
+4.6 ps in B), the clock reports, the pin comparison, the static drop
summed over the levels (revision A: VDD 2.56%, VSS 2.63%; B: VDD 2.34%,
VSS 2.48%; against 3%), equivalence of each level's last netlist with
its RTL, and the floorplan and scan checks of every placed level.

A clean clone of commit 5896378 (whose flow is that of 5cebd35), with an
empty build folder, rebuilt the layouts from their RTL: CI (``.ci/run``
with an empty HOME, 04:57 to 05:25 UTC, 20 passed, 0 failed) built
revision A, and ``make lane-views tracker-views REV=b`` then ``make
top-finish REV=b`` built revision B (05:30 to 06:02 UTC). Every final DEF
and GDS of the six levels, and top B's netlist, came out byte for byte
equal (SHA-256) to those that the sign-off runs above read. The sign-off
runs themselves were not run again from that clone.

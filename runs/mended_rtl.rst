================================================
Layout and sign-off of the mended RTL
================================================

This record gives the runs that laid out the RTL after the mends of six
faults seen at the ports (the order of a page's frames, the abort marker's
place, the tracker's frame-end reports, binding from the second place of
the skid buffers, the status counters' capture, and the lane's open-frame
assertion), what each run decided, and the figures. Run names are those of
``runs/runs.csv``. Every level was laid out again from one synthesized
netlist for both revisions; layout runs are at 8 threads, the
``--only slack,electrical`` judge runs at 7.

1. Netlists
===========

Cells and area by the synthesis's own estimate (its FLOW-040 note), before
and after the mends:

============  ======================  ======================
Level         Before the mends        After the mends
============  ======================  ======================
wbe_lane      15,936 cells, 8,613.1   15,936 cells, 8,613.1
wbe_tracker   50,404 cells, 7,534.1   52,687 cells, 7,826.6
wbe_top       not measured            34,934 cells, 7,773.2
============  ======================  ======================

(area in um2, as the synthesis estimates it, the lane's ring macro included). The lane's RTL
changed only in an assertion and a flag that feeds it alone; its layouts
came out with the figures of lane A route-9 and lane B route-4 (setup
+18.8 and +20.3 ps, utilization 59.93% and 65.58%), and its pictures are
unchanged. The tracker grew by 292.5 um2: the frame-end order of a page's
frames alone gives 204.7 um2 (52,434 cells with that mend only), the
records unit's per-lane record buffers and per-tag abort flags alone
94.9 um2 (51,575 cells).

2. Tracker revision A: global route overflow
============================================

Tracker A route-5 (the netlist with the frame-end order, before the
records mend) stopped at global route: one M5 gcell edge over the
adjusted capacity by one track, at (17.1, 21.66) um; the router's tightest
bin was (19.4, 19.4) to (21.7, 21.7) um at 118% of what detailed routing
can fill, with 1.8% of the die above 100%. The cells there are dense
AO222, OA222 and AO332 gates beside order-matrix registers of the page
CAM: the 64-way AND-OR read of an ending frame's page and the order
matrix. Trials on the same placement input, judged at global route:

=====================================================  ========================  =============================
Trial                                                  Tightest bin              Result
=====================================================  ========================  =============================
routability-driven, timing-driven placement only       118%, 1.8% above 100%     1 edge over (unchanged)
routability-driven, both placements, density 0.61      98%, 0.0% above 100%      clean; routed +21.8 / +8.8 ps
M5 adjustment 0.15 to 0.10                             119%, 1.9% above 100%     clean by a margin of nothing
=====================================================  ========================  =============================

The first trial changed nothing because the density target of 0.58 lay
at the cells' own density, which leaves the inflation no room. The second
went into ``flow/settings.tcl`` for the tracker (both revisions) as
commit 51d9a27: tracker A route-9 and tracker B route-6 carry every mend.

3. Partition figures
====================

========================  =========  =========  ==================  ==================
Run                       Setup      Hold       Utilization, place  Utilization, final
========================  =========  =========  ==================  ==================
tracker A route-9         +16.0 ps   +10.1 ps   60.19%              61.41%
tracker B route-6         +35.3 ps   +10.5 ps   65.33%              67.59%
lane A route-10           +18.8 ps   +9.1 ps    58.09%              59.93%
lane B route-5            +20.3 ps   +6.7 ps    63.11%              65.58%
========================  =========  =========  ==================  ==================

The floorplan check reads utilization on the placed database, as the
requirements' floorplan script does (limits 60.5% in revision A and 66% in
revision B): both trackers pass it. After the clock tree and the hold
repair the tracker's final utilization is 61.41% in revision A and 67.59%
in revision B, above the 66% that the requirements allow after the strip;
the outline of revision A is bound by the limits' die-area goal and that
of revision B by the plan's heights, and neither was changed here.

4. Tops
=======

==================  ======================  ======================
Stage               Top A                   Top B
==================  ======================  ======================
placement           +73.4 / -6.1 ps         +72.7 / -6.1 ps
clock tree          +27.2 / +6.2 ps         +26.3 / +7.5 ps
global route        +34.1 / +9.5 ps         -55.1 / +6.4 ps
detailed route      +9.5 / +8.6 ps          +5.3 / +9.2 ps
ECO and finish      +9.5 / +8.6 ps, 0       +5.0 / +9.2 ps, 0
==================  ======================  ======================

(setup / hold, and router violations at the end). Top B's global route
read -55.1 ps on two paths that its clock tree skews by 90 and 138 ps
(``u_ingress.page_open[2]`` to the eviction skid buffer's head select, and
``u_ingress.count_pairing[10]`` to the framer's status counters, whose
gated clock arrives early), inside the top's routing gate of 60 ps; the
routed repair brought it to +5.3 ps.

5. Slew of the tops
===================

The judge runs ``signoff run signoff/wbe_top.toml --only
slack,electrical`` on the first layouts (top A route-40, top B route-12)
passed slack (A: setup +24.3 ps, hold +3.5 ps; B: setup +14.4 ps, hold
+9.3 ps) and failed the slew items: five pins of top A over 150 ps at the
slow corner, worst ``rebuffer13390/A`` at 232.1 ps, and four of top B,
worst ``rebuffer10530/A`` at 241.3 ps. The flow's own final report had 8
and 4 such pins after the ECO stage's buffers beside the drivers. The
worst net of top A, ``net50390``, joins a BUFx4f that the ECO stage had
put beside its driver at (349.65, 39.42) um to a BUFx2 at (374.71,
39.69) um, 25 um apart, with 150 um of wire: the router leads it west to
x = 312 um and down to y = 17 um in the south band, round the pin rows of
lanes 2 and 3, and the wire's own resistance and capacitance make the
slew, whatever drives it.

Two ECO changes were tried (``flow/top/slew_eco.tcl``):

* a buffer at the centre of the routed wire's bounding box for every net
  over 60 um, from the first round: top A's pins over the limits went from
  23 to 49, and the round was taken back;
* the first round beside the drivers as before, and from the second
  round a buffer at the point of the routed wire farthest from every pin
  of the net, outside the partitions (commit 7d4643b): top A route-42
  went from 23 to 8 to 6 pins in two rounds (the third round gave 26 and
  was taken back), top B route-13 from 46 to 6 to 5 to 1.

The judge runs on those layouts (top A route-42, top B route-13) passed
both groups: electrical 19 of 19 items, slack 36 of 36; top A setup
+25.7 ps and hold +2.7 ps, top B setup +14.1 ps and hold +9.3 ps. The
flow's own report still has 6 pins of top A and 1 of top B over the limit;
sign-off's extraction reads them under it.

6. Tracker A: a net named like its port
=======================================

The whole sign-off run of tracker A route-9 (stopped after its first
groups) failed the structure check: ``scan_out[0]`` had drivers that can
fight. Synthesis had shared the port's constant 0 with the input of the
records unit's register ``above[0]``, whose input is constant 0; the scan
stitch moved the port to the chain's last flop and left that net, with its
tie cell and its reader, still named ``scan_out[0]``. The DEF keeps the
name (``- scan_out[0] ( _094333_ L ) ( u_records.above\[0\]$_DFF_P_ D )``
beside the pin on net ``_001695_``), and the netlist that sign-off writes
from it joins the net to the port. The flow's own netlist had renamed it
(``net_scan_out_0_``). Tracker B's netlist has no such net. The stitch now
renames such a net (commit 0c91a72), and every level was laid out again
from a clean checkout by ``make signoff``.

7. Make signoff from a clean checkout
=====================================

``make signoff`` ran on a clean clone of commit 0c91a72 with an empty
build folder from 16:53 UTC on 2026-12-27; before its sign-off runs began
(17:41 UTC) the clone was brought to commit 9c734a8, which adds bench tests
only (the writing_order test and a case of abort_marker_place that kills
the top's surviving mutant of the transport output's skid path), so that
every sign-off run reads the testbench of 9c734a8. The layouts of that make
are those of the runs above: the lanes' and tracker B's final DEF files are
byte for byte those of lane A route-10, lane B route-5 and tracker B
route-6; tracker A route-10 differs from route-9 only in the renamed net,
and its LEF and Liberty views are byte for byte the same; the tops' runs of
that make, top A route-43 and top B route-14, have the finishing figures of
route-42 and B route-13, and their DEF files differ only in the name of one
tie-off net that the stitch now renames (``scan_out_10_source``, before
``former_port_net_37223``).

The make ended at 21:12 UTC with no failed step: lane A run 11, tracker A
run 9, lane B run 8, tracker B run 7 (27 checks each), top A run 8 (28
checks) and top B run 5 (29 checks) SIGNOFF PASS, and the project's own
checks PASS on both revisions (static drop summed over the levels: A
2.52% on VSS and 2.41% on VDD, B 2.47% and 2.33%, against 3%).

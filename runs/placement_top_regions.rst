==========================================
Top placement with regions, both revisions
==========================================

The top of revision A missed the core clock by 405.3 ps after its second
placement (place-2 in the table of runs). These runs hold the top's units to
their regions of the plan, pipeline the lanes' frame-end reports across the
lane row, and repair the top's setup after placement. Each was made by
``make top-place`` on the partitions' placed abstracts of place-2, with timing
at the slow corner as in the record of the revision A placement (ideal
clocks, scan flops and clock gates in, 5% derates, setup uncertainty 22 ps
core and 30 ps transport).

1. Starting point
=================

The worst path of place-2 ran from ``u_ingress.ring_room[2]`` to
``ring_room[3]``, a loop that should stay inside the binding logic:

::

   u_ingress.ring_room[2]$_DFF_P_/QN      58.6
   ... 8 buffers (load_slew, max_length)  329.3
   _40597_ ... _44884_ (binding logic)    505.4
   ... 8 buffers                          863.9
   _44885_ ... _44890_                    946.1
   ... 2 buffers                         1069.7
   u_ingress.ring_room[3]$_DFF_P_/D      1082.5   slack -405.3

The frame-end reports left from the lanes' north edges and were registered
on arrival in the binding logic, so the placer pulled those registers and
part of the credit logic up the lane row, and the loop crossed it twice.
Nothing held any of the top's units to its band, so the spine's stages also
drifted (stage 1 up the west column, 10% of it above y = 120 um).

2. Runs
=======

The runs that decided something are listed below (core clock worst and
total slack, transport clock worst slack, in ps).

=======  ====  ==========  ========  ========  =======================================
Run      Rev   Core WNS    Core TNS  Tx WNS    Outcome
=======  ====  ==========  ========  ========  =======================================
place-3  A     (stopped)                       detailed placement: DPL-0036
place-4  A     -1,007.8    -158,506  +215.0    flops outside every region
place-5  A     -106.3      -5,602    +264.7    core reset tree alone misses
place-6  A     +31.5       0         +297.7    met
place-6  B     +9.8        0         +300.1    met
place-7  A     +17.6       0         +286.3    met, on the partitions' routed abstracts
=======  ====  ==========  ========  ========  =======================================

**place-3.** The first regions covered the bands whole. The placer keeps
cells of no group out of every region, so the logic shared by two regions,
the repair buffers and the timing-driven placement's buffers had 9,598 um2
of free area where 52,907 um2 had been. Timing-driven placement grew the
cells by 8,681 um2 (+166%) and repair added 89,891 buffers; detailed
placement then stopped short of sites (DPL-0036). Fix: each region keeps
6 um clear of the lane row's edge, 1.5 um from its neighbours, and 4 um from
the register-file pin edges, which gives cells of no group 17,306 um2 beside
the regions.

**place-4.** The regions then left room, but every flop was outside them:
``u_ingress.rel_rows_q[6]`` stood at (445.1, 72.9) and its path to
``ring_return[0]`` took 32 buffers over 1,316 um of wire (-1,007.8 ps). The
scan swap rebuilds each flop under its own name and the new instance had no
group. Fix: the swap puts the scan flop into the plain flop's group. The
partitions have no groups, so their swap is unchanged.

**place-5.** With every member inside its region (checked for all twelve
groups in both revisions), the ring-credit loop met with +79 ps. The
remaining misses were the core reset tree: of the 40 worst endpoints, 39
start at ``u_core_reset_sync.reset_q``, through a tree that repair_design
builds for slew alone, 17 buffers and 470 ps of buffer delay to the east
column 218 um away (worst ``u_egress.u_ack_read_pointer.read_binary[1]``,
-106.3 ps). The other was the pairing counter to the framer's status
registers across the die (549 um, -20.6 ps). Fix: the top's placement ends
with setup repair, which rebuilds the reset tree by timing.

**place-6.** Both revisions meet. The ring-credit loop, the frame-end stages,
the spine and the other paths across the die are listed in section 4.

**place-7.** Revision A again, on the abstracts of the partitions' routed
layouts (LEF and SS Liberty of the final databases), which came out after
place-6: +17.6 ps core, +286.3 ps transport, hold -2.1 ps, 54,032 cells,
62.93% utilization, 2.51% SLVT. The worst paths are ``scan_in[11]`` (+17.6,
below) and the pairing counter to the framer's status registers (+38.7).
Revision B's partitions were not yet routed, so its figures rest on their
placed abstracts.

3. Changes
==========

Placement regions (``flow/top/regions.tcl``, from the top's macro step) are
boxes found from the placed partitions, the register-file stacks, the bands
of the plan and the monitor. A region's group takes the registers and clock
gates whose names match its units, and the logic whose registers all belong
to that region; logic that feeds two regions belongs to none. The regions are
inclusive and are listed below with their member counts after placement
(revision A).

=============  ==========================================================  =======
Region         Units                                                       Members
=============  ==========================================================  =======
eviction       eviction skid buffer and page numbers, west column          2,663
ingress        pairing, binding, credits, tag queue, spine stage 0         4,569
shadow         shadow skid buffer, south band under lanes 0 and 1          1,740
spine_west     spine stage 1, frame-end south stages of lanes 0 and 1      3,503
spine_middle   spine stage 2, under the tracker                            4,426
spine_east     spine stage 3, frame-end south stages of lanes 2 and 3      2,260
north_lane0-3  merge chain hop and frame-end north stage over each lane    3,401 to 4,042
refault        refault port registers over the tracker                     165
transport      framer, FIFO logic, transport output, between the stacks    7,052
=============  ==========================================================  =======

RTL: each lane's frame-end report (valid, abort, rows) passes a register in
the north band over its lane and another where it enters the south band,
before the binding logic's arrival register. Ring credits return two cycles
later than before. Spine stages 2 and 3 carry only the valids of lanes 2 and
3 (a width parameter on the stage), so the four constant-zero valid
registers are gone. The bench gives the same results before and after:
``workload`` (64.00 cycles a page, also over 400 pages), ``refault`` (6
cycles), ``ring_full``, ``errors``, ``egress``, ``retransmit``, ``reset_tx``
and ``random`` (seeds 1 to 4) pass, and ``reset_core`` and ``reset_both``
fail with the same 24 and 4 errors as before the change.

The tracker's release, tag and binding ports stand on its south edge, in the
south band, and meet with 121 ps or more, so they got no stage. The spine's
stage-to-stage paths meet with 344 ps, so it keeps four stages.

4. Paths after the change
=========================

The worst slack of each path class after place-6 is listed below (ps).

======================================  ==========  ==========
Path class                              Revision A  Revision B
======================================  ==========  ==========
ring-credit loop (into ring_credit)     +79.1       +46.2
binding state                           +96.6       +108.0
lane to frame-end north stage           +115.0      +149.7
north stage to south stage              +155.5      +132.5
south stage to binding logic arrival    +148.7      +146.4
tracker release to binding logic        +179.3      +138.8
tracker tags to binding logic           +183.4      +121.2
binding to tracker                      +336.8      +302.5
spine stage 1, 2, 3                     +153.4      +215.0
spine to lanes 0 and 1                  +212.6      +229.9
merge chain hops                        +106.2      +141.4
refault port to and from the tracker    +160.6      +142.8
======================================  ==========  ==========

The worst paths are now chain ends and scan inputs at the top's ports:
``scan_out[8]`` from the tracker (+31.5, revision A) and ``scan_in[11]`` on
the east edge to the first flop of its chain in spine stage 1 (+9.8,
revision B, eight buffers across the die). The summary of each placement is
listed below.

==========  =========  =========  ======  ========  ======  ===========  =====
Revision    Core WNS   Tx WNS     Hold    Cells     Area    Utilization  SLVT
==========  =========  =========  ======  ========  ======  ===========  =====
A           +31.5      +297.7     -2.4    54,095    8,741   62.92%       3.19%
B           +9.8       +300.1     0.0     53,610    8,686   63.56%       3.21%
==========  =========  =========  ======  ========  ======  ===========  =====

The floorplan and scan check passes on both revisions. Pictures:
``top_rev_a_place.png`` (place-7) and ``top_rev_b_place.png`` (place-6) (a quarter micron a
pixel, so that the viewer draws the standard cells).

5. Not run
==========

Clock tree, routing and hold repair of the top; the slack of revision B
without the setup repair; the partitions' pictures with the new picture
setting. The scan chain that starts on the east edge begins in the south
band's west half, which costs its first path the die's width.

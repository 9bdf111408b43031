.. ---------------------------------------------------------------------------
.. top_clock_entry_rev_a.rst
.. Top core clock entry, tree spacing and limit repair, revision A
.. ---------------------------------------------------------------------------

===============================================================
Top core clock entry, tree spacing and limit repair, revision A
===============================================================

These runs follow route-22 of the record of the lanes' spread pins. Route-22
stopped at the routing stage's gate (setup -32.9 ps on global routes), and
a detailed route of it outside the flow left no router violation and setup
+6.8 ps after repair, but 659 pins over the 150 ps slew limit. Each run
below is ``make top-finish REV=a`` on the partitions' routed views of
revision A. Timing is at the slow and fast corners together (ps).

1. Slew repair without the noise cures
======================================

The router's repair on extracted wires also buffers nets that neighbours may
throw (inputs of blocks, resets, wires over the partitions), although no
limit of the sign-off asks for it. With these cures on, it counted 8,384
pins "at or over limits" and ended short of its target, and the 659 pins
over the SDC's 150 ps stayed. The same repair with the cures off
(``set_signoff_parts -noise_cures 0``) and a slew margin of 5% was run on
route-22's detailed route as a trial outside the flow:

==========================  ============  ============
Figure                      Before        After
==========================  ============  ============
Pins over slew or load      1,643         4
Setup                       -7.6          +6.7
Hold                        -             +6.3
Router violations           0             0
Cells                       73,123        74,289
==========================  ============  ============

The clock tree stage, the routing stage and the routing ECO now keep the
cures off (the setting is kept in the database) and give the repair on
extracted wires that margin.

2. Runs
=======

The runs that decided something are listed below. Tree is the clk_core
register arrival (slow corner, placement estimate, minimum / mean /
maximum); global route is after repair.

========  ==============================================  ===============  ==================  ==========================
Run       Change                                          Tree             Global route        Detailed route
========  ==============================================  ===============  ==================  ==========================
route-23  tree nets over 40 um on M6 and M7; slew         about 625/642/   -46.3 / +7.5        not run
          repair on global routes                         675
route-24  clk_core pin on the south edge under the        550/575/610      -170.8 / -5.3       not run
          tracker
route-25  route-24 without slew repair on global routes   550/575/610      +14.7 / -6.9        +8.9 / +6.1, 0 router
                                                                                               violations, 8 pins over
                                                                                               limits (2 on the tree)
route-26  tree cells at most 80 um apart                  487/538/562      -31.3 / +6.6        +5.8 / +6.4, 0 router
                                                                                               violations, 92 pins over
                                                                                               limits (none on the tree)
========  ==============================================  ===============  ==================  ==========================

**route-23.** From the west-edge pin, the tree builder's trunk ran through
five buffers over some 440 um before it branched at (277, 88) um: south to
(13, 89), east along the south band to (215, 40), north to (277, 88), and
back west to the ingress's clock gates at (4, 139), 45 um from the pin.
On global routes the trunk took the lower layers, its third buffer's input
came at 166 ps of slew, and the registers were clocked 700 to 790 ps after
the pin. Holding the tree's long nets to M6 and M7 took some 60 ps off
that. Slew repair on global routes put BUFx2 chains on the spine's feeds
and cost setup (stage 1 to stage 2 through seven of them, -62 ps).

**route-24 and route-25.** The clk_core pin now stands on the south edge
under the tracker, where the tree branches (``flow/top/pins.tcl``). With
slew repair on global routes, the incremental route led one new buffer's
net round lane 3's pin row (58 fF, 627 ps of slew at
``u_lane3/in_page[11]``, -170.8 ps). Without it (route-25) the global
route met timing (+14.7 ps), the detailed route closed with no router
violation, and the repair on extracted wires ended at +8.9 ps and +6.1 ps.
Two of the eight pins left over their limits were tree buffers on one net
of 375 um from the die's middle to both ends of the partition row
(``clknet_6_0_0_clk_core``, 237 ps at ``clkbuf_7_1_0_clk_core/A``),
which repair does not touch.

**route-26.** Tree cells now stand at most 80 um apart
(``-distance_between_buffers 80``). The registers' mean arrival fell to
538 ps and the partitions' clock pins to 328 to 351 ps (slow, placement
estimate). On global routes the worst ends were the scan inputs of lanes 2
and 3 (-31.3 ps, ``scan_in[7]`` to ``u_lane3/scan_in[1]``): the port's
data path is 46 ps, and the miss is the lane's own internal path from
``scan_in[1]`` (a setup of 39.4 ps at the lane's clock pin) against a
budget of half the period on both sides of the boundary. The routing
stage's gate for the top is 35 ps, since route-22 showed that these ends
close on the detailed route (-32.9, then -7.6 before and +6.7 after its
repair). The detailed route closed with no router violation, and the
repair on extracted wires ended at +5.8 ps and +6.4 ps with 92 pins over
the slew limit, on the outputs of spine stage 1 and the buffers after
them.

3. Sign-off run 1
=================

The first whole sign-off run of the top (``make top-signoff REV=a``, 5,429 s,
excerpt ``runs/signoff/wbe_top_a_run1.txt``) read the layout of route-26
with the partitions' routed views of revision A. Setup and hold were met in
both modes at every corner (setup +9.4 ps, ``refault_q_valid`` into
``u_refault.outstanding[6]``; hold +5.4 ps), and placement, grid, routing,
DRC, LVS, clocks, constraints, exceptions, power, gate-level simulation and
the bench passed. The failures and their causes are listed below.

============  ==========================================  ==========================================
Check         Failure                                     Cause and change
============  ==========================================  ==========================================
structure     two drivers on ``scan_out[10]``             synthesis gave the tie-low net of
equiv, rtl    ``u_ack_regfile`` ``wdata_in[30]`` differs  ``scan_out[10]`` to an unused data bit of
crossings     a crossing into ``u_ack_regfile``           the register file too; the scan stitch
                                                          left that net its port's name, so the
                                                          written netlist joined the two. The
                                                          finishing stage now renames such nets.
structure     36 unread inputs (``ack_tdata[63:28]``)     bits that the interface specification
                                                          ignores (sections 6.2 and 6.3); listed
                                                          under ``[[allow]]``
crossings     logic between the stages of the             the transport side's FIFO hold clears
              acknowledgment FIFO's read-pointer          its synchronizers synchronously; listed
              synchronizer                                under ``gated_by``
electrical    21 pins over the 150 ps slew limit          the router led these nets far round (a
              (slow corner), 3 at typical, 1 at fast;     BUFx2 with 147 um of wire to a load
              worst 224 ps                                30 um away); open
ir            8.62% on VSS, 5.27% on VDD                  the east stack's register files and
              (limit 2.0%)                                the east column; open
record        no row in ``runs/signoff.csv``              the next run writes it (``--record``)
============  ==========================================  ==========================================

Stronger drivers for the nets over the slew limit were tried as a scripted
round of the routing ECO (next larger buffer, inverter or scan flip-flop,
legalization, the nets of changed and moved cells routed again). Twice it
left over 1,300 router violations (pins over their limits 22 and 41), so
it was not kept.

The static drop was estimated with the router's own analysis on the same
placement, fed at the bump points (VSS 33.1 mV, VDD 34.6 mV, worst at the
east stack's register files, which stand east of the last bump column at
x = 481.6 um). With the bump array centred on the die (first bump at
x = 12.96 um, the M9 straps moved with it) the estimate fell to 27.9 mV;
with M6 and M7 straps of both rails over each register file as well it
rose to 38.4 mV. Neither was put into the flow: the drop at the register
files needs a closer look at their supply pins, which lie on M4 along
their south edge only.

Sign-off run 2 (5,153 s for its longest check, excerpt
``runs/signoff/wbe_top_a_run2.txt``) read the same layout after the
finishing stage had renamed the tie net, with the unread bits and both
sides' FIFO holds listed. It ended in SIGNOFF OPEN: 27 checks passed, and
only the two open rows failed, electrical (21 pins over the slew limit)
and ir (8.62% on VSS, 5.27% on VDD). Setup was +9.4 ps and hold +5.4 ps.

Flat timing across the hierarchy (``make check-flat``, each level's final
netlist and sign-off parasitics, read at its instances) failed where the
top's timing by the partitions' views passed. The worst paths that cross a
boundary are listed below (func mode, slow corner, ps).

===========  ============================================================  =======  =======
Boundary     Worst flat path                                               Flat     Views
===========  ============================================================  =======  =======
lane 3 out   ``u_lane3/u_ingress.arrival_page[510]`` to ``scan_out[7]``    -121.2   +3.9
lane 0 out   ``u_lane0/u_ingress.arrival_page[510]`` to ``scan_out[1]``    -110.9   +20.0
tracker out  ``u_tracker/u_refault.ra_valid`` to ``u_refault.q_ready_q``   -111.0   +0.7
lane 2 in    ``scan_in[4]`` to ``u_lane2/u_ingress.arrival_page[2]``        +9.8    +27.4
tracker in   ``scan_in[9]`` to ``u_tracker/u_frames.g_tag[63].rows_q[0]``   +37.0   +61.0
             (hold)
===========  ============================================================  =======  =======

On every partition output the flat slack is 70 to 134 ps below the
views'; on the inputs it is within 25 ps. In the flat run the tracker's
register ``ra_valid`` is clocked at 594.7 ps and the top's capturing
register at 458.2 ps (slow corner), while the tracker's own clock report
gives 114 to 180 ps from its clock pin, and the top's clock report puts
that pin at 301 to 341 ps. Either the views leave out part of the
partitions' clock latency in their output arcs, or the flat run counts it
twice; this session did not settle which, and the item stays open. A probe
of the flat path from lane 3 to ``scan_out[7]`` reaches the lane's clock
pin at 331.3 ps and ``u_ingress.arrival_page[510]`` at 576.5 ps, through
seven tree stages inside the lane (245 ps, against 113 to 185 ps in the
lane's own clock report), and the lane's output pin at 802.9 ps; by the
view, the same pin is reached 301.4 ps after the clock pin (638.0 ps).

4. Revision B
=============

Revision B was placed, built through the clock tree and routed with the
same scripts (the core clock pin under the tracker, the shadow pins on the
new south edge). Its global route met timing (+11.5 ps, hold +5.9 ps), but
the detailed route ended with 1,583 violations and the stage wrote no
routed layout that the ECO could take; 1,274 of them lie in x = 50 to
100 um around lane 0's pin row (y = 50 to 75 um), where the south band
of revision B, 3.5 um lower than revision A's, holds the same west-end
logic. Two trials outside the flow did not clear it: a west end widened to
revision A's area (global route -50.6 ps, still 148% of the routable
capacity at (86.6, 63.9) um), and partial placement blockages of 30%
under the partitions' pin rows (global route -88.1 ps on the spine's stage
1 to stage 2 paths). The top of revision B has no GDS and no sign-off run.

5. Not done
===========

* The top of revision A has two open classes at sign-off: the slew limit
  (21 pins) and the static drop (8.62%).
* Flat timing fails on the partitions' outputs by up to 121 ps, where the
  views pass.
* The top of revision B stops in detailed routing (1,583 violations).
* The region experiments above and the grid estimates were run outside the
  flow; their scripts are not kept.

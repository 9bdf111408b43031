.. ---------------------------------------------------------------------------
.. route_partitions.rst
.. Clock tree, routing and sign-off of the two partitions
.. ---------------------------------------------------------------------------

============================================
Clock tree, routing and sign-off, partitions
============================================

The lane and the tracker were taken from placement to GDS by the stages
``cts``, ``route``, ``finish`` and ``views`` of the flow (``make lane-views``,
``make tracker-views``, with ``REV=a`` or ``REV=b``), and each revision A
layout was judged by a whole sign-off run (``make lane-signoff``,
``make tracker-signoff``). Timing in the flow is at the slow and the fast
corner in one session, with the constraints' derates and uncertainty; the
figures after routing are on extracted parasitics.

1. Clock structure
==================

Each partition has one clock port (``clk``), on its south edge. The tree is
built by the tree builder from that port with a BUFx16f root and LVT
buffers (BUFx4 to BUFx12f), wire priced on M5, a skew bound of 30 ps and a
register slew aim of 45 ps at the slow corner, which keeps the clock pins
under sign-off's 60 ps at the typical corner. Before the tree:

* every clock gate over more than 256 registers is split into copies with
  the same clock, enable and test enable, one for each equal cluster of its
  registers by location (lane: ten gates into 4 or 8 copies; tracker: four
  CAM order gates into 2 copies), so that a shorter tree follows each gate;
* the SRAM clock pins are taken off the net, so that the tree builder does
  not give the macros a tree of their own.

After the tree, each SRAM takes a BUFx4 beside its clock pin, hung on the
net of the register tree whose arrival suits a lead of up to 100 ps on the
registers' mean arrival. The macros need 50 ps of hold on every input and
their write paths had over 250 ps of setup slack. The tree offers leads of
11 to 49 ps near the macros (11 to 17 ps in the lane of revision B); hold
repair covers the rest.
The scan chains are then reordered by clock leaf (section 3.1), the scan
enable is given a tree of its own (section 3.4), and the constraints are
read again with the tree flag set, so that the port budgets count from the
registers' mean clock arrival.

The trees of the revision A layouts are listed below (slow corner, as the
tree builder reports them).

==============================  ==============  ==============
Figure                          wbe_lane        wbe_tracker
==============================  ==============  ==============
Sinks (registers)               7,856           10,619
Clock buffers                   385             596
Leaf buffers                    328             523
Levels                          6 to 8          6 to 8
Latency                         227 to 250 ps   240 to 263 ps
Skew (tree builder)             22.5 ps         22.5 ps
Largest slew at a register      45.2 ps         45.0 ps
Clock gates split               10              4
SRAM clock lead on the mean     38 to 43 ps     45 to 49 ps
Scan enable tree                333 + 14        452 + 19
==============================  ==============  ==============

2. Results
==========

The final layouts of both revisions are listed below. WNS and hold are the
worst over the slow and the fast corner after routing; every layout has no
global-route overflow and no router violation.

=========  ====  ========  ========  ======  ===========  ======  ======
Level      Rev.  WNS (ps)  Hold      Cells   Cell area    Util.   SLVT
=========  ====  ========  ========  ======  ===========  ======  ======
lane       A     +17.2     +7.7      24,001  4,328 um2    60.47%  0.94%
lane       B     +34.5     +7.7      22,854  4,277 um2    65.45%  0.54%
tracker    A     +36.0     +9.5      58,724  8,656 um2    57.21%  13.01%
tracker    B     +31.5     +11.1     58,385  8,592 um2    61.81%  13.10%
=========  ====  ========  ========  ======  ===========  ======  ======

Revision B keeps both partitions under the specification's 66%: the lane
at 65.45%, 0.55 points below it. Every run is a row of ``runs.csv``; the
pictures are ``lane_rev_a_route.png`` and the like (M6 and the cells; fill
hidden).

3. What the runs decided
========================

3.1 Hold: scan steps across clock leaves
----------------------------------------

The first tree (cts-1) left hold at -55.9 ps (slow) and -41.7 ps (fast),
and hold repair stopped at its buffer cap after 4,254 buffers with 5,910
ends still short of the 10 ps margin. Sorted by kind at the fast corner
before repair, the ends were::

    hold<10 fast: macro_in 537 from_port 1130 si 3939 reg_to_reg 321

All 3,939 shift ends joined registers on different leaves of the tree: the
chains are stitched by location at placement, before the tree exists, so
2,478 and 2,576 steps of the lane's two chains crossed leaves, each seeing
the skew and the derates of the branches that the two registers do not
share. The chains are now reordered after the tree (``scan_reorder.tcl``):
whole leaf clusters follow one another in the placement's strip order, with
the same registers and ports in each chain. The steps across leaves fell to
214 and 209, hold repair needed 2,991 buffers and met (+7.7 ps fast,
+20.2 ps slow), and the lane's utilization fell from 60.56% to 59.75%.
The hold margin was cut from 10 to 6 ps (the top reads hold 4 to 6 ps worse
than a block alone), and hold repair may use the kit's delay cells (HB1 to
HB4), which give the most delay for their area.

The tracker's first reorder followed chains through buffers and inverters
but not through the kit's clock inverters (CKINVDC), which placement repair
had put on some shift paths: two layouts (tracker route-1 and route-2, and
revision B route-1) kept only 4,406 and 502 registers on their chains. The
stage now counts the registers that it finds on the chains and stops unless
they are all the scan flops; with the old walk it stops on the tracker
(``found 4908 of 10619 scan flops``), with the mended one it finds 5,309
and 5,310.

3.2 Port buffers and the arrival gate's enable
----------------------------------------------

The first whole run of the lane (run 1, route-1) failed one item beyond the
pending list::

    OPEN  electrical   18 of 19 items passed
          fail port_buffers: 2 ports meet logic with no buffer or pad between: in_valid, sc_valid

The clock tree stage now puts a buffer at every port that meets any cell
but a buffer, and keeps every cell at a port through the later repairs; the
finishing stage stops if a port meets logic (on the route-1 database it
names seven). With a BUFx4 on ``in_valid`` the layout stopped at global
route, which is the gate of the routing stage (route-2)::

    Startpoint: in_valid (input port clocked by clk_core)
    Endpoint: u_ingress.u_arrival_gate.u_icg
     -34.1   slack (VIOLATED)

``in_valid`` goes straight to the enable of the ingress arrival gate, which
clocks 1,071 registers. The tree needs three levels behind such a gate, so
it reaches the gate 165 ps ahead of the registers at the slow corner, while
the port's 481 ps of external delay count from the registers' mean arrival;
the gate's own setup is 57 ps. Splitting the gates over 256 registers into
copies by location (section 1) gave the arrival gate eight copies with two
levels behind each, and route-3 closed at +29.2 ps.

The netlist of commit 4f1db7c (compactor places chosen by compares) moved
one copy of the arrival gate to 114 ps of latency, and that copy's enable
came to -18.2 ps at global route through the BUFx4 and a repeater behind it
(route-4, stopped at the gate). A BUFx12f of the SLVT flavour as the port
buffer drives the eight enables alone: +8.5 ps at global route and +17.2 ps
after routing (route-5 and route-6). The path has no logic on it; what is
left to gain lies in the RTL (section 5).

3.3 Tracker: overflow in the middle column and IR drop at the records
---------------------------------------------------------------------

The tracker's first routes had 17 gcell edges over by one or two tracks,
all vertical, in a column from x = 33 to 40 um and y = 66 to 136 um: the
north and south pin rows both stand at the middle of their edges, and their
buses climb that column. The detailed route of that layout still closed
with no violation, but global route now stops the stage on any overflow
(the tracker's route-2 database stops it: ``15 gcell edges overflow``).
Placing the tracker at a density of 0.58 in place of 0.62 cleared revision
A (0 edges, tightest 98%); revision B, at 61.8% utilization, kept one or
two edges of one track at 0.58, where the placer's least feasible density
is already 0.60. The tracker's vertical layers (M3 and M5) now keep 0.15 of
their capacity back in place of 0.25; both revisions then route globally
with no overflow and in detail with no violation.

The tracker's whole run 1 failed the static drop::

    fail drop/VDD: 1.2274 % (at most 1), 8.59 mV at u_records.u_main.u_macro (8.827, 208.32)

The record macros draw 4.6 mW each in the workload, and at 6 um tall they
are crossed by a single pair of M6 straps: the currents in the sign-off's
file climb through one row of M5-M6 vias, up to 1.9 mA in one. Their M5
straps now stand at 1.35 um in place of 2.7 um; a run of the power and drop
checks on the new revision A layout gives 0.74% (5.19 mV).

3.4 Scan enable tree
--------------------

Placement repair had left the scan enable a chain of buffers and inverters
15 deep. The clock tree stage removes them and builds a tree by location:
loads in full clusters of up to 24 under a BUFx4, clusters of up to 24
BUFx4 under a BUFx8, until the port drives the top level (lane: 333 and 14
buffers; tracker: 452 and 19). The walk checks that no load sees the enable
inverted.

4. Sign-off runs
================

The whole runs and their verdicts are listed below; the excerpts are in
``runs/signoff/``.

==================  =========  =======  ===============================================
Run                 Layout     Verdict  Failing or open beyond the pending list
==================  =========  =======  ===============================================
wbe_lane-a, 1       route-1    FAIL     electrical port_buffers (in_valid, sc_valid)
wbe_lane-a, 2       route-3    OPEN     none; bench, coverage, mutants, gatesim open
wbe_tracker-a, 1    route-2    FAIL     ir 1.23% at the record macros
wbe_lane-a, 3       route-6    FAIL     none; coverage and mutants pass under rows
wbe_tracker-a, 2    route-3    OPEN     none; mutants and gatesim open
==================  =========  =======  ===============================================

The other checks of the first runs failed only on pending rows that named
every level (``wbe_*``) while the partitions pass them; those rows now name
the top, or the level that still fails. Run 2 of the lane read files that a
picture target rebuilt during the run (the same route, rebuilt), so it was
repeated on the final layout. The tracker's run 1 judged the layout with
the cut chains (section 3.1); sign-off does not trace chains, so it passed
all else. Run 3 of the lane failed only because the coverage and mutant
rows still named it; both rows now leave the lane out.

The final runs' figures are listed below (sign-off's own extraction; slack
is the worst over modes and corners).

=============================  ==========  =============
Figure                         wbe_lane-a  wbe_tracker-a
=============================  ==========  =============
Setup slack                    +11.1 ps    +44.3 ps
Hold slack                     +7.4 ps     +6.2 ps
Power (workload)               39.7 mW     29.3 mW
Static drop, worst rail        0.40%       0.74%
Timed endpoints                33,932      43,352
=============================  ==========  =============

The lane's worst setup path is ``in_valid`` to the seventh copy of the
arrival gate (section 3.2); the tracker's are port inputs behind their
hold buffers (``fe_valid[1]``). What stays open at both levels is the
gate-level simulation: every bench run with either netlist of the level
stops on the top's assertion ``ready_low_in_hold``
(``wbe_top_ack_input.sv``), where the RTL passes. The tracker's bench
catches 15 of 30 mutants (50%, at least 85%) and 12 of 20 in control logic
(60%, at least 70%).

5. For the RTL
==============

``in_valid`` drives the enables of the lane's arrival clock gate with no
register between, and a port buffer is required at every port. The gate is
reached by the tree well ahead of the registers (110 to 165 ps at the slow
corner, by the size of its register bank), so the port's budget of 65% of
the period leaves 17 to 33 ps. ``eg_ready`` reaches the egress gate the
same way, on its 50% budget. Registering the enable, or gating with the
registered valid, would take this path off the port.

6. Not run
==========

Revision B's whole runs were still going when this record was written;
they, later runs of revision A and the proof of the final netlists are in
the record of the partitions' equivalence, flow gate and whole runs.
No ECO stage was needed: the final layouts have no violation left. The
flow's figures are its own estimate
(extraction rules of the platform, both corners in one session); sign-off
extracts afresh. No metal fill is added (the kit's deck has no density rule
in this configuration). The kit has no antenna rules, so antenna repair
finds nothing to do.

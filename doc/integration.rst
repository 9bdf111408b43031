.. ---------------------------------------------------------------------------
.. integration.rst
.. Notes for chip integration of the engine
.. ---------------------------------------------------------------------------

==========================================
Lympstone-WBE integration notes
==========================================

Lympstone-WBE is the dirty-page write-back engine of a far-memory NIC, built
in ASAP7 at a core clock of 740 ps and a transport clock of 1,000 ps. It is
delivered as one hard block, ``wbe_top``, which holds four instances of the
lane partition ``wbe_lane`` and one of the tracker partition
``wbe_tracker``. The block comes in two outline revisions. Revision A is the
full outline. Revision B gives a strip of 8% of the height along the south
edge to the memory controller below it, with the same RTL and netlists. The
ports and their behaviour are specified in the Lympstone-WBE interface
specification, and the floorplan and budgets in the Lympstone-WBE
implementation plan. Several tables of this document are written by
``scripts/integration_tables.py`` from the floorplan script, the layouts and
the bump script, and are marked as generated.

1. Deliverables
===============

Each outline revision is delivered as a set of views of the block and of both
partitions, built by ``make handoff REV=a`` (or ``REV=b``) under
``build/handoff/REV/``, one folder for each level. The views are listed
below.

================  ==============================================================
View              Contents
================  ==============================================================
GDS               layout of each level; the top's has the partitions merged, and
                  the kit's memory macros stay as empty cells
LEF               abstract of ``wbe_top``, ``wbe_lane`` and ``wbe_tracker``
Liberty           timing views of each level at the SS, TT and FF corners
Netlist           final netlist of each level, with its scan chains
SPEF              parasitics of each level at SS, TT and FF, as the level's
                  sign-off run extracted them
SDC               the level's constraints as written (both modes, selected by
                  the Tcl variable ``sdc_mode``), and the constraints of the
                  ``func`` and ``shift`` modes at each corner as sign-off applied
                  them (``NAME_MODE_CORNER.sdc``)
``SIGNOFF.txt``   sign-off record: each level's verdict, figures, open items and
                  the excerpt of its run, with the run record that holds it
``MANIFEST.txt``  every file of the hand-off with its size and SHA-256
================  ==============================================================

The netlists and the RTL are the same in both revisions; only placement,
clock trees and routing differ. The kit has one set of wire rules, so the
three SPEF files of a level hold the same extraction. The source
constraints read the sign-off command's helper procedures; the per-mode
files do not, and are the ones to use outside this flow.

``make handoff`` fails when a view is missing, and when the GDS, an abstract
or a timing view differs from the file that the level's sign-off run read, so
that the record and the parasitics always belong to the layout handed over.

2. Outline
==========

Both revisions share revision A's frame and track origins. Revision B's die
is revision A's less the south strip, so its lower left corner, which is the
origin of its abstract, lies at the top of the strip. The strip is 8% of
revision A's height rounded up to whole rows of 0.27 um. Every band and
partition keeps its width; the partitions' height scales by the strip, and
the north band gives up the rest while the south band keeps its height.

.. generated outline: scripts/integration_tables.py writes what follows up to its end mark

The outlines of both revisions are listed below, in revision A's frame (um). They are
generated from the floorplan script (``flow/plan.tcl``) by ``scripts/integration_tables.py``.

=======================  ==================  =======================
Figure                   Revision A          Revision B
=======================  ==================  =======================
Die, x                   0 to 501.120        0 to 501.120
Die, y                   0.000 to 310.770    25.110 to 310.770
Size                     501.120 x 310.770   501.120 x 285.660
Origin of the abstract   (0.000, 0.000)      (0.000, 25.110)
South strip              none                25.110 (93 rows, 8.08%)
Lane row, y              43.200 to 264.330   68.310 to 271.620
South band height        42.120              42.120
North band height        45.360              38.070
West column width        24.192              24.192
East column, x           449.280 to 501.120  449.280 to 501.120
Channel between columns  6.912               6.912
=======================  ==================  =======================

The partitions stand in the lane row at the positions below (lower left corner, um).

=============  ======  =======  =================  =================  =================
Instance       Width   x        Origin, A          Origin, B          Height A / B
=============  ======  =======  =================  =================  =================
``u_lane0``    77.760  31.104   (31.104, 43.200)   (31.104, 68.310)   221.130 / 203.310
``u_lane1``    77.760  115.776  (115.776, 43.200)  (115.776, 68.310)  221.130 / 203.310
``u_tracker``  72.576  200.448  (200.448, 43.200)  (200.448, 68.310)  221.130 / 203.310
``u_lane2``    77.760  279.936  (279.936, 43.200)  (279.936, 68.310)  221.130 / 203.310
``u_lane3``    77.760  364.608  (364.608, 43.200)  (364.608, 68.310)  221.130 / 203.310
=============  ======  =======  =================  =================  =================

.. end of generated outline

3. Pins
=======

West, north and east pins have the same name, layer, shape and coordinates
in both revisions. South pins keep their x coordinates, and so their order
and spacing, and move with the south edge. ``make check-pins`` compares the
two revisions' layouts against this rule and against the monitor keep-out.
The top's own signals route on M1 to M7, and the pins lie on M4 to M7 as
listed.

.. generated pins: scripts/integration_tables.py writes what follows up to its end mark

The signal pins of ``wbe_top`` are listed below by edge, each bus once, with its layers and the
span of its pin centres along the edge (um, west and east edges from south to north, north
and south edges from west to east). The table is generated by ``scripts/integration_tables.py``
from the abstract of revision A (``build/flow/top/rev_a/views/wbe_top.lef``) and checked against the abstract of
revision B (``build/flow/top/rev_b/views/wbe_top.lef``). Every pin lies at the same place along its edge in both
revisions.

=====  ========================  ======  ====  ======  =======  =======
Edge   Port                      Dir     Pins  Layers  From     To
=====  ========================  ======  ====  ======  =======  =======
west   ``evict_tdata[511:0]``    input   512   M4 M6   127.500  176.528
west   ``evict_tvalid``          input   1     M4      176.652  176.652
west   ``evict_tlast``           input   1     M6      176.720  176.720
west   ``evict_tid[1:0]``        input   2     M4 M6   176.844  176.912
west   ``evict_tuser[29:0]``     input   30    M4 M6   177.036  179.792
west   ``evict_tready``          output  1     M4      179.916  179.916
west   ``rst_core_n``            input   1     M4      182.220  182.220
west   ``scan_en``               input   1     M6      182.288  182.288
west   ``test_mode``             input   1     M4      182.412  182.412
west   ``scan_in[10]``           input   1     M6      182.480  182.480
west   ``scan_out[10]``          output  1     M4      182.604  182.604
north  ``scan_in[9:0]``          input   10    M5      35.148   368.844
north  ``scan_out[9:0]``         output  10    M7      35.216   368.912
north  ``refault_q_valid``       input   1     M5      233.676  233.676
north  ``refault_q_page[29:0]``  input   30    M5 M7   233.744  236.556
north  ``refault_q_ready``       output  1     M7      236.624  236.624
north  ``refault_r_valid``       output  1     M5      236.748  236.748
north  ``refault_r_hit``         output  1     M7      236.816  236.816
north  ``refault_r_lane[1:0]``   output  2     M5 M7   236.940  237.008
north  ``refault_r_row[7:0]``    output  8     M5 M7   237.132  237.776
north  ``refault_r_rows[6:0]``   output  7     M5 M7   237.900  238.476
north  ``refault_r_tag[5:0]``    output  6     M5 M7   238.544  239.052
north  ``refault_u_valid``       input   1     M7      239.120  239.120
north  ``refault_u_tag[5:0]``    input   6     M5 M7   239.244  239.696
north  ``refault_u_ready``       output  1     M5      239.820  239.820
east   ``tx_tdata[511:0]``       output  512   M4 M6   177.228  226.256
east   ``tx_tvalid``             output  1     M4      226.380  226.380
east   ``tx_tlast``              output  1     M6      226.448  226.448
east   ``tx_tready``             input   1     M4      226.572  226.572
east   ``ack_tdata[63:0]``       input   64    M4 M6   226.640  232.716
east   ``ack_tvalid``            input   1     M6      232.784  232.784
east   ``ack_tlast``             input   1     M4      232.908  232.908
east   ``ack_tready``            output  1     M6      232.976  232.976
east   ``clk_tx``                input   1     M4      233.100  233.100
east   ``rst_tx_n``              input   1     M6      233.168  233.168
east   ``scan_in[12:11]``        input   2     M4      233.292  233.484
east   ``scan_out[12:11]``       output  2     M6      233.360  233.552
south  ``shadow_tdata[511:0]``   input   512   M5 M7   22.284   71.312
south  ``shadow_tvalid``         input   1     M5      71.436   71.436
south  ``shadow_tlast``          input   1     M7      71.504   71.504
south  ``shadow_tid[1:0]``       input   2     M5 M7   71.628   71.696
south  ``shadow_tready``         output  1     M5      71.820   71.820
south  ``clk_core``              input   1     M5      236.748  236.748
=====  ========================  ======  ====  ======  =======  =======

The pins stand on the die edge of their side in each revision, as listed below (um).

=====  ====  ===========  ===========
Edge   Pins  Revision A   Revision B
=====  ====  ===========  ===========
west   552   x = 0        x = 0
north  85    y = 310.770  y = 310.770
east   588   x = 501.120  x = 501.120
south  518   y = 0.000    y = 25.110
=====  ====  ===========  ===========

.. end of generated pins

4. Port budgets
===============

Every functional port is registered inside the block. The budgets below
count from the mean clock arrival at the block's port registers.

=============================  =====  ======  ======
Interface                      Edge   Input   Output
=============================  =====  ======  ======
eviction stream (``evict_*``)  west   330 ps  300 ps
refault port (``refault_*``)   north  260 ps  330 ps
shadow stream (``shadow_*``)   south  300 ps  260 ps
transport egress (``tx_*``)    east   400 ps  450 ps
acknowledgments (``ack_*``)    east   400 ps  450 ps
=============================  =====  ======  ======

The eviction and shadow streams and the refault port are on ``clk_core``; the
transport egress and the acknowledgment stream are on ``clk_tx``. The
budgets hold in both revisions. The reset pins are bounded at 740 ps to
their synchronizers.

5. Clocks
=========

5.1 Entry points
----------------

``clk_core`` enters on the south edge under the tracker, where its tree
branches to the two halves of the die, and ``clk_tx`` on the east edge
beside the register-file stacks (pin positions in section 3). The two clocks
are asynchronous. The scan shift mode runs both at 10 ns.

5.2 Latency and slew
--------------------

The latencies below are the last ones that the run records give, with the
run that measured them. They are measured from the clock pin of the block at
the slow corner.

==============================  ==============  ===============================================
Figure                          Value           Run
==============================  ==============  ===============================================
``clk_core`` to top registers   231 to 364 ps   top clock report on route-32 of revision A
                                                (``make check-clocks``); sign-off run 3 puts
                                                the registers' mean arrival at 448 ps
``clk_core`` to partition pins  119 to 168 ps   the same clock report
``clk_tx`` to top registers     96 to 165 ps    the same clock report
Lane, pin to registers          168 to 259 ps   lane clock report, route-9 of revision A
Tracker, pin to registers       177 to 270 ps   tracker clock report, route-4 of revision A
==============================  ==============  ===============================================

The constraints take every input, clock pins included, as driven by a
``BUFx4_ASAP7_75t_R``, and limit the transition of every net to 150 ps. The
largest slew at a partition register is 45 ps (``runs/route_partitions.rst``).
No run records the slew at the block's clock pins; the integrator's clock
drivers are taken to meet the same 150 ps at the pins.

6. Power
========

6.1 Supply pins
---------------

The top routes on M1 to M7, and M8 and M9 carry its power mesh. The
partitions' supply pins lie on their M6 straps under the mesh.

.. generated supply: scripts/integration_tables.py writes what follows up to its end mark

The supply pins of ``wbe_top`` are the M9 straps of its mesh, listed below for each revision
(generated from the same files as the pin table, um).

====  ===  =====  ======  =====  =====  ================  =================
Rev.  Net  Layer  Straps  Width  Pitch  Centres, x        y
====  ===  =====  ======  =====  =====  ================  =================
A     VDD  M9     91      1.600  5.400  8.860 to 494.860  1.071 to 309.699
A     VSS  M9     92      1.600  5.400  6.260 to 497.660  1.071 to 309.699
B     VDD  M9     91      1.600  5.400  8.860 to 494.860  26.181 to 309.699
B     VSS  M9     92      1.600  5.400  6.260 to 497.660  26.181 to 309.699
====  ===  =====  ======  =====  =====  ================  =================

.. end of generated supply

6.2 Bump map
------------

The engine is fed at the chip's bumps on M9 only, each 12 um pad on the M9
strap of its own net. The bump feed points that sign-off uses stand in
``signoff/wbe_top.bumps_a.toml`` and ``signoff/wbe_top.bumps_b.toml``.
Revision B keeps revision A's bump positions and loses the row under the
strip.

.. generated bumps: scripts/integration_tables.py writes what follows up to its end mark

The bump map of each revision is listed below (um). It is generated from the bump script
(``signoff/bumps.tcl``), whose feed points sign-off reads, by ``scripts/integration_tables.py``.
Bumps stand on a square grid and alternate VDD and VSS in a checkerboard; the bump at the
grid's first column and first row is VDD.

====  ======  ======  =======  ====  ====================  ===========  ===  ===
Rev.  Pitch   Pad     Columns  Rows  First bump            Last row, y  VDD  VSS
====  ======  ======  =======  ====  ====================  ===========  ===  ===
A     21.600  12.000  23       14    (12.960, 10.800) VDD  291.600      161  161
B     21.600  12.000  23       13    (12.960, 32.400) VSS  291.600      149  150
====  ======  ======  =======  ====  ====================  ===========  ===  ===

.. end of generated bumps

6.3 Static drop
---------------

The specification's 3% static drop for each rail is shared out as 2.0% for
the top, from the bumps to the partitions' supply pins, and 1.0% inside each
partition. Macro power for analysis is 4 mW for each ``fakeram_256x128``,
1.5 mW for each ``fakeregfile_64x64`` and ``fakeram7_256x32``, and 0.8 mW
for each ``fakeram7_64x28``.

7. Monitor keep-out
===================

The die's thermal and process monitor, 30 x 30 um, sits in the west part of
the north band at a die position that is the same in both revisions. The
block holds no cell there and no wire on M1 to M5; its wires on M6 and M7 may
pass over it.

.. generated monitor: scripts/integration_tables.py writes what follows up to its end mark

The keep-out covers (8.640, 276.450) to (38.640, 306.450) um in both revisions
(generated from ``flow/plan.tcl``).

.. end of generated monitor

8. Resets
=========

``rst_core_n`` and ``rst_tx_n`` are active low, each with an asynchronous
assertion and a synchronous release through a two-stage synchronizer in its
own domain. The sequence at power-up and after it is as follows.

1. Both clocks run before either reset pin is released, and keep running
   while either is asserted.
2. Each reset pin is held low for at least 64 cycles of ``clk_core`` and 64
   cycles of ``clk_tx``.
3. After its release, a reset pin stays high for at least 64 cycles of each
   clock before it is asserted again.
4. After a core reset, the host writes a session number by a configuration
   write before any frame is sent (section 10).

Each ready output falls within 4 cycles of its own clock after its own
domain's reset pin falls (``ack_tready`` within 8 ``clk_tx`` cycles after
``rst_core_n`` falls) and rises within 12 cycles of its own clock after the
last of the resets that hold its logic is released. No transfer is accepted
at an edge at which the logic behind the port is in reset. Either reset may
be asserted alone; what each one clears is stated in the interface
specification, section 8.

9. Scan and test ports
======================

``scan_en`` shifts the chains and is the clock gates' test enable;
``test_mode`` holds every synchronized reset inactive. Both are 0 in
operation and 1 through scan shift, with both clocks at 10 ns. Every
register is on a chain except the first stages of the crossing
synchronizers and the first two stages of the reset synchronizers. The
thirteen chains are balanced within each partition and each clock domain of
the top, and each runs from ``scan_in[k]`` to ``scan_out[k]``.

.. generated chains: scripts/integration_tables.py writes what follows up to its end mark

The chains of revision A as the scan check traced them on its netlists
(``make check-scan``, ``build/checks/scan/top_rev_a/chains.json``) are listed below. Every scan flip-flop
inverts, so a chain of odd length gives its bits out complemented.

===============  ================  =============  ==========  =============
Input            Output            Registers of   Flip-flops  Bits out
===============  ================  =============  ==========  =============
``scan_in[0]``   ``scan_out[0]``   lane 0         3,928       as shifted in
``scan_in[1]``   ``scan_out[1]``   lane 0         3,928       as shifted in
``scan_in[2]``   ``scan_out[2]``   lane 1         3,928       as shifted in
``scan_in[3]``   ``scan_out[3]``   lane 1         3,928       as shifted in
``scan_in[4]``   ``scan_out[4]``   lane 2         3,928       as shifted in
``scan_in[5]``   ``scan_out[5]``   lane 2         3,928       as shifted in
``scan_in[6]``   ``scan_out[6]``   lane 3         3,928       as shifted in
``scan_in[7]``   ``scan_out[7]``   lane 3         3,928       as shifted in
``scan_in[8]``   ``scan_out[8]``   tracker        5,309       complemented
``scan_in[9]``   ``scan_out[9]``   tracker        5,310       as shifted in
``scan_in[10]``  ``scan_out[10]``  top, clk_core  6,387       complemented
``scan_in[11]``  ``scan_out[11]``  top, clk_core  6,388       as shifted in
``scan_in[12]``  ``scan_out[12]``  top, clk_tx    1,207       complemented
===============  ================  =============  ==========  =============

The chains of revision B as the scan check traced them on its netlists
(``make check-scan``, ``build/checks/scan/top_rev_b/chains.json``) are listed below. Every scan flip-flop
inverts, so a chain of odd length gives its bits out complemented.

===============  ================  =============  ==========  =============
Input            Output            Registers of   Flip-flops  Bits out
===============  ================  =============  ==========  =============
``scan_in[0]``   ``scan_out[0]``   lane 0         3,928       as shifted in
``scan_in[1]``   ``scan_out[1]``   lane 0         3,928       as shifted in
``scan_in[2]``   ``scan_out[2]``   lane 1         3,928       as shifted in
``scan_in[3]``   ``scan_out[3]``   lane 1         3,928       as shifted in
``scan_in[4]``   ``scan_out[4]``   lane 2         3,928       as shifted in
``scan_in[5]``   ``scan_out[5]``   lane 2         3,928       as shifted in
``scan_in[6]``   ``scan_out[6]``   lane 3         3,928       as shifted in
``scan_in[7]``   ``scan_out[7]``   lane 3         3,928       as shifted in
``scan_in[8]``   ``scan_out[8]``   tracker        5,309       complemented
``scan_in[9]``   ``scan_out[9]``   tracker        5,310       as shifted in
``scan_in[10]``  ``scan_out[10]``  top, clk_core  6,387       complemented
``scan_in[11]``  ``scan_out[11]``  top, clk_core  6,388       as shifted in
``scan_in[12]``  ``scan_out[12]``  top, clk_tx    1,207       complemented
===============  ================  =============  ==========  =============

.. end of generated chains

10. Rules for the rest of the system
====================================

The engine relies on the host and the remote node for the following rules,
which the interface specification states in full.

* The host sets a session number by a configuration write after every core
  reset, different from every session whose packets may still be in the
  network, before any frame is sent.
* The host discards the refault answers that it holds across a core reset,
  and releases none of their pins.
* The remote node takes a segment with its tag's current sequence number as
  part of the current frame, the next number as a new frame and any other as
  an old copy. The network must deliver no segment or acknowledgment more
  than 48 us after it was sent.
* The remote node frames each segment packet by the place of ``tx_tlast``
  alone. With *N* segment rows in the header, ``tx_tlast`` on beat *N* + 1
  ends a complete packet, and on beat *N* + 2 a packet cut by a core reset,
  whose last beat is the abort marker; the remote node discards such a
  packet. It does not judge a packet by the value of its last beat, which a
  row can share with the marker.

11. Open items
==============

The items below are open at release 1.0 (commit 1ae3055, ``runs/release_1.0.rst``).
Figures are those of the named runs.

* The top of revision A is not signed off. Its release run (sign-off run 4,
  ``runs/signoff/wbe_top_a_run4.txt``) fails the port registers' clock skew
  (41.2 ps from the mean against 37 ps) and has one pin over the 150 ps slew
  limit (``_57058_/A``, 177 ps at the slow corner), which stands in the
  pending list. The tree stage was changed after the release (commit
  bccd9fb, layout route-33); the state of that layout is in the README.
* The top of revision B is not signed off: its release run (sign-off run 2,
  ``runs/signoff/wbe_top_b_run2.txt``) has 27 pins over the slew limit at
  the slow corner, on nets in the south band under the lanes' pin rows,
  which stand in the pending list.
* The hand-offs of both revisions (``make handoff REV=a``, ``REV=b``) are
  built from these tops, which are not signed off.
* The slew at the block's clock pins is not recorded by any run.
* The kit's memory macros have no layout, so the GDS holds them as empty
  cells, and their timing comes from abstract views: figures that rest on
  them are estimates. No metal fill beyond the router's is drawn.

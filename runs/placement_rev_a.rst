============================
Placement of revision A
============================

Each level was floorplanned and placed by ``make lane-place``,
``make tracker-place`` and ``make top-place`` (revision A), the top with the
lane and tracker abstracts (LEF of the placed partition, Liberty written
without the port drivers, one corner a session). Timing is at the slow
corner with ideal clocks, scan flops and clock gates in, the constraints'
5% derates and setup uncertainty (22 ps core, 30 ps transport).

1. Results
==========

The placed figures of each level are listed below.

=========  ========  ========  ========  ======  ===========  ======
Level      WNS (ps)  TNS (ps)  Hold WNS  Cells   Utilization  SLVT
=========  ========  ========  ========  ======  ===========  ======
lane       +75.0     0         -8.0      18,379  58.00%       0.98%
tracker    -4.7      -10.6     -7.1      56,417  55.07%       7.19%
top core   -218.9    -27,667   -6.2      53,983  (regions)    4.74%
top tx     +248.7    0
=========  ========  ========  ========  ======  ===========  ======

Hold is not repaired before the clock tree; the misses are the 8 ps hold
uncertainty on flop-to-flop scan paths. The scan chains are stitched and
balanced: lane 3,928 and 3,928 flops, tracker 5,309 and 5,310, top clk_core
6,345 and 6,346, top clk_tx 1,207. The worst path of each clock is in
``place_rev_a_worst_paths.txt``.

2. What the runs decided
========================

Four faults were found and mended during these runs.

* Synthesis buffers left in front of the first placement set wires before
  the cells had places (note GPL-9001 on 313 buffers in the lane). Removing
  them before the first placement took the lane from +33.2 to +94.3 ps.
* The synchronizers' multi-bit first stages (``meta[n]``) were swapped for
  scan flops and chained, because the database escapes the brackets of bit
  names and the exclusion pattern did not allow for it. With the pattern
  mended, the top keeps 35 first stages plain.
* The partitions' scan ports stood on their south edges and the top's scan
  ports on its west edge, so lane 3's chain end crossed the die to
  ``scan_out[6]``: -517.6 ps. The partitions' chain ports moved to their
  north edges, the top's ports for them to the north edge above each
  partition, and each chain is now ordered from its ports' edge: the top
  went to -465.3 ps and the lane to +75.0 ps (its chain now ends at the
  north edge).
* The channels had hard blockages and no rows, so a net that crossed the
  lane row could not be repeated: the core ring-room loop of the ingress
  had three unbuffered wires of 107 to 125 ps. Soft blockages over rows
  keep the placer's cells out and let repair put buffers there: -465.3 to
  -218.9 ps.

3. Open misses and their causes
===============================

* Top, -218.9 ps, spine stage 1 to stage 2 (``page_out[261]``). Stage 1's
  registers spread up the west column towards the eviction pins (10% of
  them above y = 120 um), stage 2's sit at x = 197 to 340 um, so the wire
  runs diagonally across the lane row, where no repeater can stand (slew
  582 ps, 190 ps of wire). Next step: placement regions that hold each spine
  stage to its stretch of the south band and the skid buffer to the west
  column.
* Top, ingress ring-room loop: the lanes' frame-end reports leave from the
  lanes' north edges, and the binding logic that counts row credits stands
  in the south band, so the loop ``ring_room`` to ``ring_room`` crosses the
  lane row. With channel repeaters it no longer leads; a register stage for
  the reports in the north band, or the credit count moved beside it, would
  take it out of the loop.
* Tracker, -4.7 ps, ``u_records.serve_lane[0]`` to
  ``u_frames.remove_head``: 17 gate levels with two nets of fan-out 11 and 15
  across the partition (logic depth, not wire).

4. Not run
==========

Clock tree, routing, revision B placement of the top, hold repair and the
views at a routed stage; the utilization allowance for tree and repair
growth is not yet confirmed.

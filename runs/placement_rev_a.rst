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
lane       +44.4     0         -9.6      18,250  57.95%       0.35%
tracker    +9.5      0         -7.1      56,492  55.09%       7.21%
top core   -405.3    -39,936   -6.1      53,758  (regions)    5.38%
top tx     +261.9    0
=========  ========  ========  ========  ======  ===========  ======

These are the second placement (place-2 in the table of runs), after the
pin change of section 2 and on the tracker RTL of its latest pipelining.
The floorplan and scan check passes on all three levels.

Hold is not repaired before the clock tree; the misses are the 8 ps hold
uncertainty on flop-to-flop scan paths. The scan chains are stitched and
balanced: lane 3,928 and 3,928 flops, tracker 5,309 and 5,310, top clk_core
6,345 and 6,346, top clk_tx 1,207. The worst path of each clock is in
``place_rev_a_worst_paths.txt``.

2. What the runs decided
========================

Six faults were found and mended during these runs.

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
* The lane's south pin row (1,084 pins, two a 0.144 um slot) was wider than
  the lane, and its last pins fell on the east edge; the floorplan check
  failed on ``in_page[511]``. The north and south rows of the partitions now
  take every second M5 and M3 track, seven pins in 0.288 um (24 pins/um),
  and the south row spans 45 um of the lane's 77.76 um.
* The floorplan check lost the tracker's chains where repair had put the
  kit's clock inverters (CKINVDC) on a flop's output; it now follows them as
  it follows buffers and inverters.

3. Open misses and their causes
===============================

* Top, -405.3 ps, ingress ring-room loop (``u_ingress.ring_room[2]`` to
  ``ring_room[3]``): the lanes' frame-end reports leave from the lanes' north
  edges, and the binding logic that counts row credits belongs in the south
  band, so the placer splits the loop's logic across the lane row: two
  buffered stretches of about 300 ps each lie on a loop that should be
  local. In the first placement (-218.9 ps) it was second to a spine path.
* Top, spine stage 1 to stage 2 (``page_out[261]``, -218.9 ps in the first
  placement). Stage 1's registers spread up the west column towards the
  eviction pins (10% of them above y = 120 um), stage 2's sit at x = 197 to
  340 um, so the wire runs diagonally across the lane row, where no repeater
  can stand (slew 582 ps, 190 ps of wire).
* Both top misses have one cause: the top's cells are placed by connection
  alone, with nothing holding a module to its region of the plan. Next step:
  placement regions for the ingress and spine (south band), the skid buffer
  (west column), the merge chain (north band) and the FIFO side (east
  column); with the ingress held in the south band the ring-room loop stays
  local and only the registered frame-end reports cross the row.
* Tracker, first placement only: -4.7 ps, ``u_records.serve_lane[0]`` to
  ``u_frames.remove_head``, 17 gate levels with two nets of fan-out 11 and 15
  across the partition (logic depth, not wire); the RTL's later pipelining
  gives +9.5 ps.

4. Not run
==========

Clock tree, routing, revision B placement of the top, hold repair and the
views at a routed stage; the utilization allowance for tree and repair
growth is not yet confirmed.

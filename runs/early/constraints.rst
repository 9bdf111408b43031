.. ---------------------------------------------------------------------------
.. constraints.rst
.. Early constraint runs of the three levels
.. ---------------------------------------------------------------------------

==================================
Early constraint runs, RTL d912fe7
==================================

Each level's constraints were judged in both modes and at the three corners
by the sign-off command's early run (lock, sdc, constrained, exceptions), on
a synthesized netlist of the RTL at commit d912fe7. The netlists were made
with the project's synthesis script at the slow corner, LVT cells, outside
the flow's build folders; the top was synthesized with the two partitions as
black boxes. Clocks are ideal and no parasitics are read. The verdicts are
listed below.

===========  ========  =================  ==========  ===========  =========
Level        Verdict   Timed endpoints    sdc         constrained  exceptions
===========  ========  =================  ==========  ===========  =========
wbe_lane     PARTIAL   18,148             20 of 20    19 of 19     3 of 3
wbe_tracker  PARTIAL   22,102             20 of 20    19 of 19     3 of 3
wbe_top      PARTIAL   (not counted)      23 of 23    12 of 12     3 of 3
===========  ========  =================  ==========  ===========  =========

The top was run with ``-D lane_views=none -D tracker_views=none``, since the
partitions' timing views at hand were written from an earlier layout. Its
report says so::

    note: there is no Liberty yet for wbe_lane (none/wbe_lane_SS.lib), wbe_tracker
    (none/wbe_tracker_SS.lib), so its paths, unconstrained endpoints and unclocked
    registers were not judged
    figures: exceptions=12 excepted_endpoints=140 max_delays_ns=1.34

The same runs on the flow's revision A placements of the partitions, from
the same RTL, also judged the taps, and passed.

===========  ========  =================  =========  ==========  ===========  =========
Level        Verdict   Timed endpoints    placement  sdc         constrained  exceptions
===========  ========  =================  =========  ==========  ===========  =========
wbe_lane     PARTIAL   33,864             2 of 2     20 of 20    19 of 19     3 of 3
wbe_tracker  PARTIAL   43,344             2 of 2     20 of 20    19 of 19     3 of 3
===========  ========  =================  =========  ==========  ===========  =========

1. Decisions
============

The lane's ``eg_ready`` enters the reader's valid, count and clock gate
registers through an AND gate and three full adders. At the first budget of
65% of the period on every data port this left 38 ps at the slow corner
without wires. The merge chain hop of each lane stands in the north band
right above it, so the egress interface now takes half the period on each
side; the same path has 149 ps.

The first top constraints bounded every path from either clock into a
synchronizer's first stage. The early run named that exception as a false
path inside one clock, since each domain's own FIFO reset (the hold input of
the pointer synchronizers) reaches the same registers. The bounds now run
from the other clock only. The FIFO last flags, held in flip-flops and read
on the other clock into ``read_last``, were timed as a setup check between
the unrelated clocks, and synthesis relaxed both clocks by 199 ps for them.
They are now bounded to one core period with no hold check, and synthesis
of the top meets 740 ps by its estimate, with 2 ps to spare.

2. Not judged
=============

The scan chains are not stitched in these netlists, so the scan outputs had
no driver and their delays were not judged. The crossings check, which reads
the final netlist, was not run, so the ``[[crossing]]`` entries of the top
are not yet verified. Paths into and out of the partitions at the top wait
for their views.

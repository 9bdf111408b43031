======================
First synthesis counts
======================

All three levels were synthesized from the RTL as it first stood complete,
at the slow corner (SS, 0.63 V, 100 C) against the project's constraints in
functional mode, with LVT cells only, registers kept one for one in the
source's polarity, and the top's partitions as black boxes. The counts
below are the synthesis tool's own (cells without macros; area with them).

=========  ======  =========  ===========  ======  ======  ===================
Level      Cells   Registers  Clock gates  Area    Macros  Estimated slack
                                           um2             (740 ps)
=========  ======  =========  ===========  ======  ======  ===================
lane       15,927  7,856      94           8,619   4       -14 ps
tracker    50,771  10,619     205          7,540   3       -21 ps
top        34,467  13,933     42           7,699   9       +2 ps
=========  ======  =========  ===========  ======  ======  ===================

The engine holds 4 x 15,927 + 50,771 + 34,467 = 148,946 synthesized cells
and 28 macros, about half the specification's 280,000 placed cells; the
lanes are a quarter of their planned 55,000 cells each, and the tracker is
about 45% over its planned 35,000.

The lane's and the tracker's estimated misses are paths between a boundary
register and a port (fe_tag, tag_valid), which the synthesis tool times with
port buffers of its own; after placement both have slack (see the placement
record). A synthesis of earlier, unfinished top RTL missed by 200 ps on the
acknowledgment FIFO's last-flag compare, which made the tool relax the whole
core clock; the RTL behind the counts above meets.

Not run: the equivalence check of these netlists against the RTL.

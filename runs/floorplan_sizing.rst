=================================
Floorplan sizing from synthesis
=================================

The partitions and the outline of revision A were sized from the first
synthesis of all three levels. The figures below come from ``make sizing``
on the netlists of that synthesis (lane 15,923 cells, tracker 50,768, top
34,453).

1. Partition cores
==================

Each partition's core is the area that its placed cells, taps and macros
would fill at the specification's 60% final utilization. Three allowances are
added to the synthesized standard-cell area:

* scan, exactly: each plain flop (DFFHQNx1, 0.2916 um2) becomes its scan twin
  (SDFHx1, 0.3645 um2), 0.0729 um2 a flop;
* clock tree, timing repair and hold buffers: 15% of the cell area with scan,
  from the kit notes' range of 8 to 24% growth between scan netlist and
  routing on ASAP7;
* taps: 0.5% of the core, as measured on a trial lane floorplan (tap and
  end-cap cells of 0.43% of its core).

core = (cells + scan + growth + macros) / (0.60 - 0.005)

The partitions' figures are listed below (areas in um2).

=========  ======  ======  =======  =====  =======  =======  ======  ========
Level      Cells   Flops   Cells    Scan   Growth   Macros   Core    Core as
                           area                              needed  built
=========  ======  ======  =======  =====  =======  =======  ======  ========
lane       15,923  7,856   3,115.7  572.7  553.3    5,617.9  16,571  16,554
tracker    50,768  10,619  7,045.5  774.1  1,172.9  526.7    15,999  16,176
=========  ======  ======  =======  =====  =======  =======  ======  ========

The lane's core as built is 0.1% under the need, which puts its forecast
final utilization at 60.06%, inside the 60.5% bound that leaves revision B
its room. The tracker's forecast is 59.3%.

2. Outline
==========

The partitions stand as five columns of one height Hp. The top's regions are
sized by their buses, not by their cells: the top's own cells with scan and
growth come to 7,649 um2, about 13% of the region area.

* South band 42.12 um: the spine's 1,024 data bits and about 50 control bits
  run west to east on M4 (20.8 tracks/um) and M6 (15.6 tracks/um, 15% taken
  by the M6 straps): 1,436 tracks, 34% spare in revision A and 23% in
  revision B.
* North band 45.36 um: the merge chain (512 data, 32 information and control
  bits), the tracker's lane buses and the refault port, about 770 bits, on
  1,547 tracks; the 30 um monitor sits in the band's west end, west of the
  first lane pins, so no bus passes it.
* West column 20.736 um (eviction skid buffer, 547 pins), east column
  51.84 um (two stacks of 8.36 um register files and the FIFO logic between
  them), six plain channels of 6.912 um, band gaps of 1.08 um.

With lane and tracker widths of core/(Hp - 2.16) + 2.16, rounded up to the
1.728 um grid, W/H = 1.6 gives Hp = 221.13 um (819 rows). The results are
listed below (um).

===============  ==========================  ==========================
Figure           Revision A                  Revision B
===============  ==========================  ==========================
Die              501.120 x 310.770 (1.613)   501.120 x 285.660, y 25.11
Strip S          none                        25.11 (93 rows, 8.08% of H)
Lane die         77.760 x 221.130            77.760 x 203.310
Tracker die      76.032 x 221.130            76.032 x 203.310
Lane row origin  y = 43.20                   y = 64.80
South band       42.12                       38.61
North band       45.36                       41.58
Monitor          (8.64, 276.45) to           the same
                 (38.64, 306.45)
===============  ==========================  ==========================

Revision B scales each partition and band height by (H - S)/H = 0.9192,
rounded to rows. The partition cores shrink from 16,554 and 16,176 um2 to
15,207 and 14,859 um2, so a partition that ends revision A at 60% ends
revision B at 65.3%.

3. Not checked here
===================

The allowance of 15% holds until the clock tree and routing are built;
runs of those stages must confirm it. The band track counts are by
arithmetic, before global routing.

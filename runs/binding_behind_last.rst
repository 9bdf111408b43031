================================================================
Binding behind a waiting last pair: mend, layout and sign-off
================================================================

This record gives the fault in the refault rule of interface 7.2 behind a
page's last pair that waits for FIFO room, its cause and mend, the tests
before and after it, and the runs that laid out and signed off the mended
top. Run names are those of ``runs/runs.csv``; layout runs are at 8
threads.

1. Fault and cause
==================

Input (the test ``query_behind_last``, arrangement 0): TIDs 1 to 3 each
send the first two beats of a page, which bind lanes 0 to 2 and stay in
progress. TID 0 sends lines 0 to 58 of page A, which binds lane 3, and
then stops for 200 cycles, so that lane 3's ingress FIFO is empty. Lines
59 to 62 fill the FIFO; A's last pair waits at the heads of both skid
buffers for the FIFO's room, and page B's first beats (TID 0) are taken
into the second place of both buffers behind it.

On the RTL before the mend, queries for B accepted 8, 9 and 10 cycles
after B's first beats answered miss; from 11 cycles on they hit. Interface
7.2 asks for a hit "being written" from 8 cycles on: when B's first beats
were taken, A's last pair had been taken, a tag was free, and lane 3 had
no other page and at least 66 free rows.

Cause (``rtl/wbe_top_ingress.sv``): ``lane_busy`` of lane 3 stayed set
until A's last pair left the heads (cleared on ``pair_go`` with
``evict_head_last``). A first pair in the second place binds only when an
eligible lane exists (not busy, ring room), so B bound at the heads one
cycle after A's last pair had gone. The same held behind an error pair
that waits at the heads for its abort tokens' room, when the page that it
aborts holds the only lane left; and a first pair of the TID that the
error aborts did not bind from the second place at all, even when both
heads carry that TID's ``tlast``, so that the discard ends at the heads
and the next beats start a new page (interface 3.2).

2. Mend
=======

* The lanes that the pair at the heads gives up as it goes count as
  eligible for a binding from the second place: for a last pair, its
  page's lane; for an error pair, the lanes of the pages that it aborts.
  The lane's FIFO keeps the two pages' pairs in order.
* When the pair at the heads leaves, its lane stays busy if a first pair
  behind it was bound there, in an earlier cycle or in the same one.
* A first pair of an aborted TID binds from the second place when both
  heads are of that TID and carry ``tlast``; the TID's state takes the new
  page's lane as the error pair goes.
* The assertions follow: a page whose last or error pair waits at the
  heads no longer holds its lane once a first pair behind it is bound
  there (``one_tid_per_lane``), and a bound second pair may be of the
  aborted TID in that case (``second_bound_pair``).

Interface 3.3 and plan 5.1 state the lane given up by a waiting last or
error pair, and when an aborted TID's first pair binds behind the error
pair. The binding still goes to the lowest-numbered eligible lane: in the
earlier test ``query_after_wait``, pages that bound lane 1 behind a last
pair or an abort of lane 0 now bind lane 0.

3. Tests
========

``query_behind_last`` has four arrangements, each with lane 3 the only
lane left for page B and queries for B accepted 1 to 16 and 32 cycles
after its first beats. In arrangements 1 to 3, TIDs 1 and 2 hold lanes 0
and 1, and three held, fully changed frames of TID 3 leave lane 2 with 58
free rows (each frame's lane read back by a query).

==  ========================================  ======================  =====================
#   Pair at the heads, page B                 RTL before the mend     RTL after the mend
==  ========================================  ======================  =====================
0   last pair of A, B of A's TID              miss at 8 to 10 cycles  hit from 3 cycles
1   last pair of A, B of TID 3                miss at 8 to 10 cycles  hit from 3 cycles
2   error pair of A, B of TID 3               miss at 8 to 10 cycles  hit from 3 cycles
3   error pair of A, B of A's (aborted) TID   miss at 8 to 10 cycles  hit from 3 cycles
==  ========================================  ======================  =====================

In each arrangement the pair ahead of B was taken 4 cycles after the first
of the four pairs that fill the FIFO, and B's first pair 5 cycles after
it. These figures are from runs of the test in the simulator outside the
sign-off command (the RTL before the mend from commit 4b84d14 with the new
bench); in the sign-off command's bench the test runs with
``refault,same_page_interleave,query_after_wait`` at every level.

The reference model's answer check had a hole: a frame that was still
being written counted as possibly released, since its acknowledgment time
over no segments came out as 0, so the model accepted a miss for it at
any time and only the timed queries of ``query_after_wait`` checked the
8-cycle rule. The model now takes no acknowledgment for a frame before
its end, and it checks the rule also when the lanes without a page in
progress hold fewer than three frames each on average (frames not surely
released 32 cycles before counted as held, with 66 rows each), besides
the earlier case of at most three frames held. On the RTL before the mend
the model's own check flags 12 answers of ``query_behind_last`` (misses
at 8 to 10 cycles); every bench run passes with it on the mended RTL.
Random runs at seeds 1, 3, 7 and 11 pass on the RTL both before and after
the mend: random traffic did not produce the arrangement at a query's
time.

4. Netlist and layouts
======================

Only the top's RTL changed; the lane's and the tracker's netlists, layouts
and views are those of the earlier make (lane A route-10, tracker A
route-10, lane B route-5, tracker B route-6), reused by content. The top's
synthesis estimate: 34,994 cells and 7,778.2 um2 (before the mend 34,934
cells and 7,773.2 um2). Both revisions were laid out from that netlist
(``make top-finish``, revisions A and B side by side):

==================  ======================  ======================
Stage               Top A (route-44)        Top B (route-15)
==================  ======================  ======================
placement           +60.2 / -5.9 ps         +69.7 / -6.1 ps
clock tree          +27.3 / +7.5 ps         +12.1 / +7.3 ps
global route        -7.8 / +8.1 ps          +11.3 / +6.8 ps
detailed route      +9.3 / +9.0 ps          +18.8 / +7.4 ps
ECO and finish      +9.3 / +9.0 ps, 0       +18.8 / +7.4 ps, 0
==================  ======================  ======================

(setup / hold at the flow's corners, and router violations at the end).
Top A's global route read -7.8 ps on the scan input budgets into the
tracker (``scan_in[9]``, ``scan_in[8]``), inside the routing gate of 60 ps;
the routed repair brought it to +9.3 ps. The slew ECO stage added no buffer
at top A and three at top B (``net47569``, ``_18188_``, ``_01151_``, in one
round); the flow's report then has no pin over a limit at either top.
Utilization 62.69% (A) and 63.41% (B); SLVT share 3.26% and 2.30%. The
pictures of the routed layouts are ``runs/top_rev_a_route.png`` and
``runs/top_rev_b_route.png``, those of the placed layouts
``runs/top_rev_a_place.png`` and ``runs/top_rev_b_place.png``.

5. Sign-off
===========

On the clean clone at commit 587cf98, in the build folder of the make of
commit 9c734a8, the partitions' sign-off runs went two at a time at 4
threads each (``make signoff-partitions``) beside the tops' layout, and the
tops' runs one after the other at 8 threads (``make signoff-tops``). Each
run's key now holds the RTL, bench, models and design descriptions, so
every partition ran again, although its layout was unchanged.

===============  ======  =======  =======  ======  ======================
Run              Checks  Setup    Hold     IR      Verdict
===============  ======  =======  =======  ======  ======================
lane A run 12    28      +32.5    +6.4     0.39%   SIGNOFF PASS
tracker A run 10 28      +21.1    +9.8     0.74%   SIGNOFF PASS
lane B run 9     28      +20.4    +6.7     0.39%   SIGNOFF PASS
tracker B run 8  28      +39.6    +7.4     0.74%   SIGNOFF PASS
top A run 9      29      +25.2    +6.1     1.88%   SIGNOFF PASS
top B run 6      29      +25.6    +7.6     1.80%   SIGNOFF PASS
===============  ======  =======  =======  ======  ======================

(setup at the slow corner and hold at the fast one, in ps; IR the larger
of the two rails). The partitions' figures equal those of their runs in
the earlier make, whose layouts they read; they pass 28 checks there
against 27, since the lock check now compares the locked files. Top A run
9: port registers' clock skew 23.6 ps (limit 37), no pin over a slew,
capacitance or fanout limit (nearest ``u_lane2/in_last``, 133.0 ps of its
138.8 ps), drop 1.88% on VSS and 1.83% on VDD, power 310.8 mW; its worst
setup path is ``shadow_tid[1]`` into the shadow skid buffer's second
select (+25.2 ps), its worst hold path ``evict_tdata[502]`` into the
eviction skid buffer (+6.1 ps, fast corner). Top B run 6: port registers'
clock skew 21.4 ps, no pin over a limit (worst slew ``_38709_/A``, 145.5 ps
of 150 ps), drop 1.80% on VSS and 1.63% on VDD, power 312.5 mW; worst
setup path ``scan_in[7]`` into lane 3 (+25.6 ps), worst hold path
``ack_tlast`` into the acknowledgment skid buffer (+7.6 ps, fast corner).
The bench's runs took 42 to 48 s in all; the mutant checks keep the
survivors listed in the README (top 26 of 30, tracker 27 of 30, lane 29
of 30).

The project's own checks (``make checks``, ``make check-floorplan``) then
passed on both revisions: scan shift through every chain, reset, flat
timing across the hierarchy, clock reports, pins, equivalence of every
level with its RTL, and the static drop summed over the levels (A: 2.62%
on VSS and 2.57% on VDD; B: 2.54% and 2.36%, against 3%). The hand-off
views of both revisions (``make handoff``, 49 files each) were written
from these layouts at 01:15 (A) and 02:38 UTC (B); top B's run ended at
02:34 UTC.

6. Continuous integration
=========================

``.ci/run`` ran on a clean clone of commit 587cf98 with an empty HOME
folder, at low priority beside the sign-off runs, from 00:47 to 01:34 UTC
on 2026-12-28: 20 passed, 0 failed. The final DEF and GDS files of the
lane, the tracker and the top of revision A that it built are byte for
byte those of the runs above (lane A route-10, tracker A route-10, top A
route-44).

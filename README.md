# Lympstone-WBE

Lympstone-WBE is the dirty-page write-back engine of a far-memory NIC. It
takes 4 KiB pages evicted from the NIC's page cache with their clean shadow
copies on two 512-bit AXI4-Stream ports, compares them line by line in four
lanes, packs the changed 8-byte words of each page into a frame, keeps the
frame in a 16 KiB ring until the remote memory node acknowledges it, and sends
it as segments on a 512-bit transport egress. A tracker holds up to 64 frames
in flight and answers refault queries from the host within 7 core cycles. The
engine is built in ASAP7 at 1.35 GHz (740 ps at the slow corner) with a
1.0 GHz transport clock, as a top and two hardened partitions (the lane,
placed four times, and the tracker) with 28 SRAM macros, in two outline
revisions (revision B gives a south strip of 8% of the height to a
neighbour).

![Floorplan of the top, revision A: west column, the lane row (lane 0, lane 1, tracker, lane 2, lane 3), the north and south bands, the monitor keep-out at the north-west and the two register-file stacks at the east](runs/readme_top.png)

## Sign-off of commit 07766bd

Commit 07766bd adds the bench test `resend_behind_newer` (an older frame's
segment is sent again while newer frames of its page, at lower tags, wait
for it) and orders the sign-off runs so that a top's run follows its
partitions' runs of the same revision, whose PASS its check `levels` reads
(`runs/resend_and_run_order.rst`). RTL, constraints and flow are those of
commit 587cf98. Commits after 07766bd change records and documents only.

On a new machine, in a clean clone of 07766bd with an empty build folder,
`make signoff` built every level of both revisions from synthesis (16:37 to
17:35 UTC on 2026-12-28); the tops' finishing reports equal those of
route-44 and route-15. The partitions' runs of revision A ran from 17:03
(`make signoff-partitions REV=a`, the target's first sign-off step, started
by hand beside the tops' layout); `make signoff`, started at 18:17, reused
all of that by content, ran top A with the partitions of revision B beside
it, and then started top B. `make check-floorplan` passed on both
revisions of that build.

| Level | Revision A | Revision B |
|---|---|---|
| `wbe_lane` | SIGNOFF PASS (run 13), 28 checks | SIGNOFF PASS (run 10), 28 checks |
| `wbe_tracker` | SIGNOFF PASS (run 11), 28 checks | SIGNOFF PASS (run 9), 28 checks |
| `wbe_top` | SIGNOFF PASS (run 10, route-44 made again), 29 checks, `levels` among them | run 7 (route-15 made again) started at 21:36 UTC and had not ended when this commit was written; last whole run: SIGNOFF PASS (run 6, commit 587cf98) |
| own checks | `make checks` PASS (static drop summed over the levels 2.62% on VSS, 2.57% on VDD, against 3%; pin comparison of A and B PASS), `make check-floorplan` PASS | `make check-floorplan` PASS; `make checks` not ended at this writing (PASS at commit 587cf98) |

Every partition run above gives the figures, worst paths and check lines of
its run on commit 587cf98 (lane A 12, tracker A 10, lane B 9, tracker B 8);
only the times differ. Top A's run 10 gives the figures and worst paths of its run 9. The lock check passes in every run above.
The pending list (`signoff/pending`) holds no row. Excerpts are under
`runs/signoff/`, the figures in `runs/signoff.csv` and the rows in
`runs/runs.csv`.

The earlier whole sign-off of commit 587cf98 (the same RTL, constraints and
layouts, and the bench without `resend_behind_newer`), in the clean clone of
the previous machine: SIGNOFF PASS at all six (lane A run 12, tracker A run
10, lane B run 9, tracker B run 8, top A run 9 on route-44, top B run 6 on
route-15), with `make checks` and `make check-floorplan` passing on both
revisions (static drop summed over the levels: A 2.62% on VSS and 2.57% on
VDD, B 2.54% and 2.36%, against 3%).

## The mends in this RTL

The RTL carries mends of seven faults seen at the ports, each with a bench
test that fails on the RTL before it and passes after it:

| Fault | Mend | Test |
|---|---|---|
| two evictions of one page could deadlock the ingress (a completed newer frame waited for an older one still being written, while its lane's ring filled) | a page's frames are ordered by frame end (`rtl/wbe_tracker_cam.sv`, `wbe_tracker_frames.sv`; interface 5.3, 7.2, 7.7) | `same_page_interleave` |
| a complete segment packet could be bit for bit an abort marker | an aborted segment packet is always N + 2 beats, its marker after the place of the last row (`rtl/wbe_top_tx_output.sv`; interface 5.2, 8.2, 8.3) | `abort_marker_place` |
| a lane's frame-end report was lost when its abort report followed closely | separate record buffers and per-tag abort flags (`rtl/wbe_tracker_records.sv`) | `report_spacing` |
| a query 8 cycles after a page's first beats could miss its frame | a first pair binds before its FIFO has room and from the second place of the skid buffers (`rtl/wbe_top_ingress.sv`, `wbe_top_skid.sv`; interface 3.3, 7.2) | `query_after_wait` |
| a query 8 cycles after a page's first beats could miss its frame when the only lane left was that of a page whose last pair, or error pair, waited at the heads for FIFO room | such a lane is eligible for a binding from the second place, and an aborted TID's first pair binds there when the discard ends at the heads (`rtl/wbe_top_ingress.sv`; interface 3.3, plan 5.1; `runs/binding_behind_last.rst`) | `query_behind_last` |
| a stale acknowledgment just before a status request was not counted in its packet | every counter taken at one fixed delay after the request's decode (`rtl/wbe_top_framer.sv`, `wbe_top_ack_decoder.sv`; interface 6.3, 6.4) | `status_boundary` |
| the lane's open-frame assertion fired on a legal read of a full ring | the assertion holds rows open only while a frame is written (`rtl/wbe_lane.sv`, `wbe_lane_packer.sv`) | `full_ring_resend` |

The constraints' reason for the 740 ps bound on the FIFO last-flag reads
states the read's real timing (`constraints/wbe_top.sdc`). Every level of
both revisions was laid out again from the one new netlist of each level
(`runs/mended_rtl.rst`); the seventh mend changed the top's RTL only, and
both tops were laid out again from its netlist
(`runs/binding_behind_last.rst`). The sign-off of the RTL before the mends (SIGNOFF
PASS at all six, commit 5cebd35) is recorded under `runs/signoff/` and in
`runs/top_closure.rst`; release 1.0 in `runs/release_1.0.rst`.

## Targets and results

Figures of the sign-off runs above, and of the flow's finishing reports
for utilization and SLVT share (`runs/runs.csv`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Page rate at 128 bits a lane | 64 cycles a page | 64 cycles a page | bench of every run above (`bench_page_cycles`) |
| Lane datapath width | 64 to 128 bits | 128 | the same (`bench_lane_bits`) |
| Refault answer | at most 7 cycles | 6 cycles | the same (`bench_refault_cycles`) |
| Core clock 740 ps, setup (slow corner) | 0 ps | lane +32.5 ps (A), +20.4 ps (B); tracker +21.1 ps (A), +39.6 ps (B); top A +25.2 ps; top B +25.6 ps | lane A run 13, lane B run 10, tracker A run 11, tracker B run 9, top A run 10, top B run 6 (commit 587cf98) |
| Hold (fast corner) | 0 ps | lane +6.4 ps (A), +6.7 ps (B); tracker +9.8 ps (A), +7.4 ps (B); top A +6.1 ps; top B +7.6 ps | the same |
| Setup and hold uncertainty | 22 / 30 ps setup, 8 ps hold | in the constraints of every level | `constraints/` |
| Port registers' clock skew | 37 ps from the mean | top A 23.6 ps, top B 21.4 ps | top A run 10, top B run 6 (commit 587cf98) |
| Static IR drop | 3% a rail: top 2.0%, partitions 1.0% | lane 0.39% (A and B); tracker 0.74% (A and B); top A 1.88% (VSS), 1.83% (VDD); top B 1.80% (VSS), 1.63% (VDD) | the runs above |
| Slew limit | 150 ps | met at every level of the runs above; top A's pin nearest its limit `u_lane2/in_last` at 133.0 ps of 138.8 ps, top B's worst `_38709_/A` at 145.5 ps of 150 ps (slow corner) | the runs above |
| Partition utilization, revision A | 60% | lane 58.09% placed, 59.93% final; tracker 60.19% placed, 61.41% final | lane A route-10, tracker A route-10 |
| Partition utilization, revision B | at most 66% | lane 63.11% placed, 65.58% final; tracker 65.33% placed, 67.59% final (over) | lane B route-5, tracker B route-6 |
| SLVT share of cells | at most 25% | lane 1.07% (A), 2.13% (B); tracker 9.84% (A), 13.59% (B); top 3.26% (A), 2.30% (B) | the same and top A route-44, top B route-15 |
| Channels between partitions | at most 12 um | 6.912 um | `flow/plan.tcl` |
| Outline | about 1.6:1, at most 155,734 um2 | 501.12 x 310.77 um (155,733 um2); B 501.12 x 285.66 um | goal check of top A run 10 |
| Power of the top | (reported) | 310.8 mW (A), 312.5 mW (B) | top A run 10, top B run 6 (commit 587cf98) |
| Sign-off, every level, both revisions | SIGNOFF PASS | at commit 07766bd: SIGNOFF PASS of both revisions' partitions and of top A; top B's run 7 not ended at this writing (its run 6 on commit 587cf98: SIGNOFF PASS) | the runs above |

## State

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`), the
  integration notes (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`);
- the RTL of every unit at full size, all 28 macros, with the seven mends
  above;
- the testbench and reference model: every run of `design.json` passes in
  the simulator and in the sign-off command's bench, coverage and mutant
  checks; the protocol models (`murphi/`, `make model`) order a page's
  frames by frame end and show by a counterexample that the binding order
  deadlocks;
- the layouts of both revisions (partitions route-10, route-5 and route-6,
  tops route-44 and route-15), made again from an empty build folder at
  commit 07766bd with the same finishing figures;
- SIGNOFF PASS at commit 07766bd of both revisions' partitions and of top
  A (above), and at commit 587cf98 of every level of both revisions, with
  the project's own checks on both revisions;
- the hand-off views of both revisions (`make handoff REV=a`, `REV=b`,
  into `build/handoff/`, not committed), written at commit 587cf98 on the
  previous machine, with `SIGNOFF.txt` listing the verdicts; not written
  again at 07766bd;
- `.ci/run` with an empty HOME folder on a clean clone of commit 07766bd:
  20 passed, 0 failed (17:37 to 18:57 UTC on 2026-12-28, beside the
  sign-off runs); the lane, tracker and top of revision A that it built are
  byte for byte those of the runs above;
- the bench test `resend_behind_newer`: an older frame's segment is sent
  again after the timeout while four newer frames of its pages, at lower
  tags, wait for it; it fails on a send scheduler that has lost its
  rotation over tags (`tests/cases/bench_faults/rotation_lost.sed`) and
  passes on this RTL (`runs/resend_and_run_order.rst`);
- the order of the sign-off runs: a top's run follows its partitions' runs
  of the same revision, whose PASS its check `levels` reads (make's rules
  and `make signoff`); `make check-signoff-order`, in CI, reads make's plan
  and fails on `tests/cases/signoff_order_unchained.sed`.

Open:
- at commit 07766bd, top B's whole sign-off run (run 7, started at 21:36
  UTC), and `make checks` on revision B, had not ended when this commit was
  written; `make signoff` goes on to them in the build folder of this
  machine, and its results are not in this commit;
- revision B's tracker: 65.33% utilization on the placed database (the
  floorplan check's measure, limit 66%), 67.59% after the clock tree and
  the hold repair, over the 66% that the requirements allow after the
  strip; the mends added 292.5 um2 of cells (3.9%) to an outline that the
  plan's heights fix;
- revision A's tracker: 60.19% placed and 61.41% final against the
  specification's 60% (the limits' die-area goal fixes its outline);
- the bench's runs take 65 to 73 s in all under the sign-off command in
  the runs of commit 07766bd on this machine, beside other runs (42 to 48 s
  at commit 587cf98 on the previous machine, without `resend_behind_newer`);
  the command's guidance is 40 s;
- thin margins: top A's hold +6.1 ps (`evict_tdata[502]` into the
  eviction skid buffer, fast corner), top B's worst slew 145.5 ps;
- the random runs do not reach a first pair behind a waiting last or
  error pair on the only lane left: at seeds 1, 3, 7 and 11 they pass on
  the RTL before the seventh mend too; the directed test
  `query_behind_last` covers that arrangement, and the reference model
  checks the 8-cycle rule of interface 7.2 only where its count of held
  frames shows a tag and a lane free;
- surviving mutants that the bench does not reach: order-matrix bits of
  the tracker's page CAM for tag pairs bound in reverse order (tags are
  handed out lowest first), the lane reset synchronizer's test mode, the
  refault unit's reset of a data register, and one egress hop's segment
  flag; the mutant checks pass with 27 of 30 (tracker) and 26 of 30 (top).

No patch-style ECO or metal change is kept: the top's ECO stage
(`flow/top/eco.tcl`, `flow/top/slew_eco.tcl`) runs in every build.

## Building

One command rebuilds every result from the committed files:

    make signoff          # every level to GDS, then sign-off and the project's own checks
    make ci               # what CI runs: function checks, flow of revision A to GDS, gate, checks, early runs
    make handoff          # GDS, LEF, Liberty, netlist, SPEF and SDC of every level
    make model            # protocol models (outside CI)
    make checks           # the project's own checks; make checks-fail shows each fail on its bad input

`make signoff` signs off the partitions of revision A, then top A beside
the partitions of revision B, then top B: a top's run reads its
partitions' runs of the same revision, and `make top-signoff` runs or
reuses them first.

Stages of one level: `make lane-synth`, `lane-floorplan`, `lane-place`,
`lane-cts`, `lane-route`, `lane-finish`, `lane-views`, `lane-signoff`, and the
same for `tracker` and `top`; `REV=b` selects revision B. Each stage reruns
only when the content of its inputs changes.

The test command is `.ci/run`, which installs what it uses and runs
`make ci`.

The project needs the machine's `signoff` command, which is its sign-off: a
level is signed off only when `signoff run signoff/NAME.toml` ends in
SIGNOFF PASS. The synthesis, layout, simulation and equivalence tools, their
versions and the step each runs are listed in `tools/README.rst`. The ASAP7
kit is read where it is installed; no kit file is copied here.

## Contents

| Folder | Holds |
|---|---|
| `doc/` | the specification: `interface.rst` (ports, formats, ordering, resets), `plan.rst` (structure, clocks, floorplan, budgets), `design_review.rst`, `integration.rst` |
| `rtl/`, `models/` | the RTL, one module per file, and simulation models of the kit's macros |
| `tb/` | the top-level testbench and the reference model |
| `murphi/` | protocol models of the frame protocol and the refault pipeline |
| `constraints/` | SDC of each level, functional and scan shift modes |
| `flow/`, `tools/` | floorplan, power grid, placement, clock tree, routing and ECO scripts; tool-specific scripts |
| `signoff/` | sign-off configurations, locked limits, bump maps and the pending list |
| `scripts/`, `mk/` | the project's own checks and their make targets (`scripts/README.rst`) |
| `runs/` | the run table, run records, layout pictures and sign-off excerpts |
| `tests/cases/` | test inputs the project writes, including the bad inputs its checks must fail on |

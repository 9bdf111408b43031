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

## Sign-off of commit 9c734a8

`make signoff` ran on a clean clone of the repository with an empty build
folder from 16:53 UTC on 2026-12-27 (`runs/mended_rtl.rst`, section 7):
every level of both revisions laid out from the RTL, then the sign-off
runs, then the project's own checks; it ended at 21:12 UTC with no failed
step. Commits after 9c734a8 change records and documents only. The own
checks cover scan shift through every chain, the four-state reset check,
flat timing across the hierarchy, the clock reports, the pin comparison,
the static drop summed over the levels (A: 2.52% on VSS, 2.41% on VDD; B:
2.47% and 2.33%, against 3%), equivalence of every level with its RTL, and
the floorplan and scan targets of every placed level.

| Level | Revision A | Revision B |
|---|---|---|
| `wbe_lane` | SIGNOFF PASS (run 11), 27 checks | SIGNOFF PASS (run 8), 27 checks |
| `wbe_tracker` | SIGNOFF PASS (run 9), 27 checks | SIGNOFF PASS (run 7), 27 checks |
| `wbe_top` | SIGNOFF PASS (run 8, route-43), 28 checks | SIGNOFF PASS (run 5, route-14), 29 checks |
| own checks (`make checks`, `make check-floorplan`) | PASS | PASS |

The lock check is N/A in the partitions' runs and top A's, since the clone
had no locked files beside it until top B's run, whose lock check passes;
`signoff lock` on the same commit passes (0 of 3 locked files changed). The pending list (`signoff/pending`) holds no row. Excerpts are
under `runs/signoff/` (`wbe_top_a_run8.txt`, `wbe_top_b_run5.txt` and the partitions' runs named
above), the figures in `runs/signoff.csv` and the rows in `runs/runs.csv`.

## The mends in this RTL

The RTL carries mends of six faults seen at the ports, each with a bench
test that fails on the RTL before it and passes after it:

| Fault | Mend | Test |
|---|---|---|
| two evictions of one page could deadlock the ingress (a completed newer frame waited for an older one still being written, while its lane's ring filled) | a page's frames are ordered by frame end (`rtl/wbe_tracker_cam.sv`, `wbe_tracker_frames.sv`; interface 5.3, 7.2, 7.7) | `same_page_interleave` |
| a complete segment packet could be bit for bit an abort marker | an aborted segment packet is always N + 2 beats, its marker after the place of the last row (`rtl/wbe_top_tx_output.sv`; interface 5.2, 8.2, 8.3) | `abort_marker_place` |
| a lane's frame-end report was lost when its abort report followed closely | separate record buffers and per-tag abort flags (`rtl/wbe_tracker_records.sv`) | `report_spacing` |
| a query 8 cycles after a page's first beats could miss its frame | a first pair binds before its FIFO has room and from the second place of the skid buffers (`rtl/wbe_top_ingress.sv`, `wbe_top_skid.sv`; interface 3.3, 7.2) | `query_after_wait` |
| a stale acknowledgment just before a status request was not counted in its packet | every counter taken at one fixed delay after the request's decode (`rtl/wbe_top_framer.sv`, `wbe_top_ack_decoder.sv`; interface 6.3, 6.4) | `status_boundary` |
| the lane's open-frame assertion fired on a legal read of a full ring | the assertion holds rows open only while a frame is written (`rtl/wbe_lane.sv`, `wbe_lane_packer.sv`) | `full_ring_resend` |

The constraints' reason for the 740 ps bound on the FIFO last-flag reads
states the read's real timing (`constraints/wbe_top.sdc`). Every level of
both revisions was laid out again from the one new netlist of each level
(`runs/mended_rtl.rst`). The sign-off of the RTL before the mends (SIGNOFF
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
| Core clock 740 ps, setup (slow corner) | 0 ps | lane +32.5 ps (A), +20.4 ps (B); tracker +21.1 ps (A), +39.6 ps (B); top A +25.7 ps; top B +14.1 ps | lane A run 11, lane B run 8, tracker A run 9, tracker B run 7, top A run 8, top B run 5 |
| Hold (fast corner) | 0 ps | lane +6.4 ps (A), +6.7 ps (B); tracker +9.8 ps (A), +7.4 ps (B); top A +2.7 ps; top B +9.3 ps | the same |
| Setup and hold uncertainty | 22 / 30 ps setup, 8 ps hold | in the constraints of every level | `constraints/` |
| Port registers' clock skew | 37 ps from the mean | top A 16.9 ps, top B 23.8 ps | top A run 8, top B run 5 |
| Static IR drop | 3% a rail: top 2.0%, partitions 1.0% | lane 0.39% (A and B); tracker 0.74% (A and B); top A 1.77%; top B 1.73% | the runs above |
| Slew limit | 150 ps | met at every level; worst at top A 149.8 ps (`rebuffer13262/A`), top B 146.3 ps, slow corner | the runs above |
| Partition utilization, revision A | 60% | lane 58.09% placed, 59.93% final; tracker 60.19% placed, 61.41% final | lane A route-10, tracker A route-10 |
| Partition utilization, revision B | at most 66% | lane 63.11% placed, 65.58% final; tracker 65.33% placed, 67.59% final (over) | lane B route-5, tracker B route-6 |
| SLVT share of cells | at most 25% | lane 1.07% (A), 2.13% (B); tracker 9.84% (A), 13.59% (B); top 2.66% (A), 3.42% (B) | the same and top A route-43, top B route-14 |
| Channels between partitions | at most 12 um | 6.912 um | `flow/plan.tcl` |
| Outline | about 1.6:1, at most 155,734 um2 | 501.12 x 310.77 um (155,733 um2); B 501.12 x 285.66 um | goal check of top A run 8 |
| Power of the top | (reported) | 311.7 mW (A), 314.0 mW (B) | top A run 8, top B run 5 |
| Sign-off, every level, both revisions | SIGNOFF PASS | SIGNOFF PASS at every level of both revisions | the runs above |

## State

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`), the
  integration notes (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`);
- the RTL of every unit at full size, all 28 macros, with the six mends
  above;
- the testbench and reference model: every run of `design.json` passes in
  the simulator and in the sign-off command's bench, coverage and mutant
  checks; the protocol models (`murphi/`, `make model`) order a page's
  frames by frame end and show by a counterexample that the binding order
  deadlocks;
- the layouts of both revisions from the mended netlists, from a clean
  checkout;
- SIGNOFF PASS of every level of both revisions and the project's own
  checks (above);
- the hand-off views of both revisions (`make handoff REV=a`, `REV=b`,
  into `build/handoff/`, not committed), written after that make from its
  layouts, with `SIGNOFF.txt` listing its verdicts.

Open:
- revision B's tracker: 65.33% utilization on the placed database (the
  floorplan check's measure, limit 66%), 67.59% after the clock tree and
  the hold repair, over the 66% that the requirements allow after the
  strip; the mends added 292.5 um2 of cells (3.9%) to an outline that the
  plan's heights fix;
- revision A's tracker: 60.19% placed and 61.41% final against the
  specification's 60% (the limits' die-area goal fixes its outline);
- the bench's runs take 44 to 77 s in all under the sign-off command
  (its guidance is 40 s), depending on the machine's load;
- the tops' slew: the ECO stage's buffers bring every pin under 150 ps at
  sign-off (top A's worst 149.8 ps), but the flow's own report keeps 6 pins
  of top A and 1 of top B over it, on nets that the router leads round the
  lanes' pin rows;
- thin margins: top A's hold +2.7 ps (`evict_tdata[329]` into the
  eviction skid buffer, fast corner) and its worst slew 149.8 ps;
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

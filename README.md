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

## State of the RTL and the layouts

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

Both revisions of every level are laid out again from the one new
netlist of each level (`runs/mended_rtl.rst`, rows route-40 and later of
`runs/runs.csv`). Sign-off of these layouts is in progress; until its
results are recorded here, no level of the mended design is signed off.
The judge runs `signoff run signoff/wbe_top.toml --only slack,electrical`
on top A route-42 and top B route-13 passed both groups (top A setup
+25.7 ps, hold +2.7 ps; top B setup +14.1 ps, hold +9.3 ps). The last
sign-off of every level (SIGNOFF PASS at all six, commit 5cebd35) is of the
RTL before the mends; its records stay under `runs/signoff/`.

## Targets and results

Figures of the mended design's layouts: flow figures from the finishing
reports of the runs named (`runs/runs.csv`), the tops' slack and slew from
the judge runs (`runs/mended_rtl.rst`, section 5), bench figures from the
sign-off command's bench check of the merged RTL.

| Target | Limit | Result | Run |
|---|---|---|---|
| Page rate at 128 bits a lane | 64 cycles a page | 64 cycles a page | bench check (`bench_page_cycles`) |
| Lane datapath width | 64 to 128 bits | 128 | the same (`bench_lane_bits`) |
| Refault answer | at most 7 cycles | 6 cycles | the same (`bench_refault_cycles`) |
| Core clock 740 ps, setup (slow corner) | 0 ps | lane +18.8 ps (A), +20.3 ps (B); tracker +16.0 ps (A), +35.3 ps (B) in the flow; top A +25.7 ps, top B +14.1 ps at sign-off | lane A route-10, lane B route-5, tracker A route-9, tracker B route-6; judge runs of top A route-42 and top B route-13 |
| Hold (fast corner) | 0 ps | lane +9.1 ps (A), +6.7 ps (B); tracker +10.1 ps (A), +10.5 ps (B) in the flow; top A +2.7 ps, top B +9.3 ps at sign-off | the same |
| Slew limit | 150 ps | met at sign-off at both tops (electrical 19 of 19 items) | judge runs of top A route-42 and top B route-13 |
| Partition utilization, revision A | 60% | lane 58.09% placed, 59.93% final; tracker 60.19% placed, 61.41% final | lane A route-10, tracker A route-9 |
| Partition utilization, revision B | at most 66% | lane 63.11% placed, 65.58% final; tracker 65.33% placed, 67.59% final (over) | lane B route-5, tracker B route-6 |
| SLVT share of cells | at most 25% | lane 1.07% (A), 2.13% (B); tracker 9.84% (A), 13.59% (B); top 2.66% (A), 3.42% (B) | the runs above, top A route-42, top B route-13 |
| Channels between partitions | at most 12 um | 6.912 um | `flow/plan.tcl` |
| Outline | about 1.6:1, at most 155,734 um2 | 501.12 x 310.77 um (155,733 um2); B 501.12 x 285.66 um | `flow/plan.tcl` |
| Sign-off, every level, both revisions | SIGNOFF PASS | in progress | |

## State

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`), the
  integration notes (`doc/integration.rst`) and the review table
  (`doc/design_review.rst`);
- the RTL of every unit at full size, all 28 macros, with the six mends
  above;
- the testbench and reference model: every run of `design.json` passes in
  the simulator and in the sign-off command's bench check; the
  protocol models (`murphi/`, `make model`) order a page's frames by frame
  end and show by a counterexample that the binding order deadlocks;
- the layouts of both revisions from the mended netlists.

Open:
- sign-off of every level of both revisions on the new layouts, the
  project's own checks and the hand-off views;
- revision B's tracker: 65.33% utilization on the placed database (the
  floorplan check's measure, limit 66%), 67.59% after the clock tree and
  the hold repair; the mends added 292.5 um2 of cells (3.9%) to an outline
  that the plan's heights fix;
- revision A's tracker: 60.19% placed and 61.41% final against the
  specification's 60% (the limits' die-area goal fixes its outline);
- the bench's runs take 44 to 77 s in all under the sign-off command
  (its guidance is 40 s), depending on the machine's load;
- the tops' slew: the ECO stage's buffers bring every pin under 150 ps at
  sign-off, but the flow's own report keeps 6 pins of top A and 1 of top B
  over it, on nets that the router leads round the lanes' pin rows;
- thin margins: top A's hold +2.7 ps (judge run); the lane's worst path
  is its port `in_valid` into the arrival clock gate's enable.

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

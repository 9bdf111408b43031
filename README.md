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

![Top of revision A: the lane row (lane 0, lane 1, tracker, lane 2, lane 3), the bands and their unit regions, the monitor keep-out at the north-west and the two register-file stacks at the north-east](runs/readme_top.png)

**The design is not signed off.** Both partitions pass sign-off in both
revisions. The top of revision A reaches GDS and passes every check of a
whole sign-off run except two, the slew limit and the static drop; the top
of revision B stops in detailed routing. Every open item stands in
`signoff/pending` with its figure and cause. The figures below were
recorded at commit 7f924f7 or earlier, as each row says.

## Targets and results

The targets of the requirements are listed against the measured results
below. Each figure names the run that produced it (records under `runs/`)
and the commit at which it was recorded.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Page rate at 128 bits a lane | 64 cycles a page | 64.00 cycles a page | bench `test=workload`, 82316a8 |
| Lane datapath width | 64 to 128 bits | 128 | bench `test=workload`, 82316a8 |
| Refault answer | at most 7 cycles | 6 cycles | bench `test=refault`, 82316a8 |
| Core clock 740 ps, setup (slow corner) | 0 ps | lane +3.6 ps (A), +32.3 ps (B); tracker +44.3 ps (A), +39.9 ps (B); top A +9.4 ps | sign-off lane A run 5 (2c63448), lane B run 3 (84e4d38), tracker A run 3 (9ce9eda), tracker B run 2 (84e4d38), top A run 2 (7f924f7) |
| Hold (fast corner) | 0 ps | lane +7.3 ps (A), +5.0 ps (B); tracker +6.2 ps (A), +7.8 ps (B); top A +5.4 ps | the same runs |
| Setup and hold uncertainty | 22 / 30 ps setup, 8 ps hold | in the constraints of every level | `constraints/` |
| Port budgets (west, north, south, east) | section 4 of the requirements | met at the top's sign-off in both modes | top A run 2 (7f924f7) |
| SLVT share of cells | at most 25% | lane 0.76% (A), 0.07% (B); tracker 13.01% (A), 13.10% (B); top 2.23% (A) | lane route-8 and B route-3, tracker route-3, top route-26 |
| Static IR drop | 3% a rail: top 2.0%, partitions 1.0% | lane 0.44% (A), 0.38% (B); tracker 0.74% (A and B); top A 8.62% on VSS and 5.27% on VDD, over its share | the sign-off runs above |
| Slew limit | 150 ps | partitions met; top A 21 pins over at the slow corner (worst 224 ps), 3 at typical, 1 at fast | the sign-off runs above |
| Partition utilization, revision A | 60% | lane 60.37%, tracker 57.21% | sign-off lane A run 5, tracker A run 3 |
| Partition utilization, revision B | at most 66% | lane 65.64%, tracker 61.81% | sign-off lane B run 3, tracker B run 2 |
| Channels between partitions | at most 12 um | 6.912 um | `runs/floorplan_sizing.rst` |
| Outline at 60% partition utilization | about 1.6:1 | 501.12 x 310.77 um (1.613:1); B 501.12 x 285.66 um | `runs/floorplan_sizing.rst` |
| Sign-off, every level, both revisions | SIGNOFF PASS | lane A, lane B, tracker A and tracker B pass; top A SIGNOFF OPEN (ir, electrical); top B not routed | `runs/signoff/` |

The RTL ready to freeze is that of commit 82316a8 (no RTL file has changed
since). Cells as placed, revision A: lane 18,509 (23,353 after routing),
tracker 56,522 (58,724), top 49,071 (66,375); with four lanes, 179,629
placed and 218,511 routed cells in all.

## State

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`), the integration
  notes and the review table, with every finding of both reviews of the
  plan fixed and shown by a test or run except two that wait on the top's
  final layout (`doc/design_review.rst`);
- the RTL of every unit at full size, all 28 macros;
- the testbench and reference model: 12 runs pass in the sign-off command's
  bench check; coverage and the mutant checks pass at every level (top
  26 of 30 and 17 of 20 in control logic, lane 29 and 20, tracker 26 and 19);
- the protocol models of the frame protocol and the refault pipeline
  (`make model`, outside CI);
- constraints of every level in both modes, and early sign-off of each level
  (SIGNOFF PARTIAL, the best an early run gives);
- the lane and the tracker of both revisions: whole sign-off runs end in
  SIGNOFF PASS (lane A run 5, lane B run 3, tracker A run 3, tracker B
  run 2);
- the top of revision A from floorplan to GDS (`make top-finish`): the core
  clock enters under the tracker, the detailed route has no router
  violation, and a whole sign-off run passes timing in both modes, DRC,
  LVS, clocks, constraints, equivalence and crossings
  (`runs/top_clock_entry_rev_a.rst`, `runs/signoff/wbe_top_a_run2.txt`);
- the hand-off views of revision A (`make handoff REV=a`): GDS, LEF,
  Liberty at SS, TT and FF (each corner written in a session of its own),
  netlist, SPEF and SDC of each level;
- the pin comparison between the revisions, the scan shift through all 13
  chains of the routed netlists of revision A (the top with both
  partitions), the top's clock report, the four-state reset check,
  equivalence of the partitions' final netlists with the RTL and the
  floorplan check (`make checks`).

Open:
- the top of revision A at sign-off: 21 pins over the 150 ps slew
  limit at the slow corner, on nets that the router led far round (the
  repair on extracted wires ends short of the limit on them, and a scripted
  round of stronger drivers left over 1,300 router violations), and a
  static drop of 8.62% on VSS against its 2.0% share, worst at the east stack's
  register files, which stand east of the last bump column;
- the top of revision B: its detailed route ends with 1,583 violations
  under lane 0's pin row, where the south band is 3.5 um lower than in
  revision A; it has no GDS and no sign-off run, and so no hand-off views;
- the lane's worst path is its port `in_valid` into the arrival clock gate's
  enable, +3.6 ps at sign-off in revision A: thin, and best mended by
  registering that enable in the RTL;
- the scan input of each lane's second chain takes most of the cycle inside
  the lane (a setup of 39 ps at the lane's clock pin against the top's
  port budget of half the period): the top met it only after the repair on
  extracted wires, and the lane's own budget for that port should be
  tighter;
- flat timing across the hierarchy (`make check-flat`) fails on every
  partition's outputs by up to 121 ps at the slow corner where the top's
  timing by the partitions' views passes (lane 3 to `scan_out[7]`, the
  tracker's `ra_valid` to `u_refault.q_ready_q`); whether the views leave
  out part of the partitions' clock latency or the flat run counts it
  twice is not settled (`runs/top_clock_entry_rev_a.rst`, section 3);
- the static drop summed over the levels (`make check-ir`) fails with the
  top's own drop; the top's clock report and the pin comparison pass.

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

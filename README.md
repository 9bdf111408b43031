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

**The design is not signed off.** Both partitions of revision A pass
sign-off at their own level; the top does not yet pass its routing stage.
The state of every level is below, and every open item stands in
`signoff/pending` with its figure and cause. The figures below were
recorded at commit 2c63448 or earlier, as each row says.

## Targets and results

The targets of the requirements are listed against the measured results
below. Each figure names the run that produced it (records under `runs/`)
and the commit at which it was recorded.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Page rate at 128 bits a lane | 64 cycles a page | 64.00 cycles a page | bench `test=workload`, 82316a8 |
| Lane datapath width | 64 to 128 bits | 128 | bench `test=workload`, 82316a8 |
| Refault answer | at most 7 cycles | 6 cycles | bench `test=refault`, 82316a8 |
| Core clock 740 ps, setup (slow corner) | 0 ps | lane +3.6 ps, tracker +44.3 ps; top -32.9 ps at global route | sign-off lane A run 5 (2c63448), tracker A run 3 (9ce9eda); top route-22 (333b37c) |
| Hold (fast corner) | 0 ps | lane +7.3 ps, tracker +6.2 ps; top +4.2 ps at global route | the same runs |
| Setup and hold uncertainty | 22 / 30 ps setup, 8 ps hold | in the constraints of every level | `constraints/` |
| Port budgets (west, north, south, east) | section 4 of the requirements | in the top's constraints; input ports miss by up to 32.9 ps at the top's global route | `constraints/wbe_top.sdc`, top route-22 |
| SLVT share of cells | at most 25% | lane 0.76%, tracker 13.01%, top 10.55% | lane route-8, tracker route-3, top route-21 |
| Static IR drop | 3% a rail: top 2.0%, partitions 1.0% | lane 0.44%, tracker 0.74%; top not yet measured | sign-off lane A run 5, tracker A run 3 |
| Partition utilization, revision A | 60% | lane 60.37%, tracker 57.21% | sign-off lane A run 5, tracker A run 3 |
| Partition utilization, revision B | at most 66% | lane 65.64%, tracker 61.81% | lane B route-3, tracker B route-3 |
| Channels between partitions | at most 12 um | 6.912 um | `runs/floorplan_sizing.rst` |
| Outline | about 1.6:1 | 501.12 x 310.77 um (1.613:1); B 501.12 x 285.66 um | `runs/floorplan_sizing.rst` |
| Sign-off, every level, both revisions | SIGNOFF PASS | lane A and tracker A pass; lane B and tracker B to be run again on their last layouts; top open | `runs/signoff/` |

## State

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst`), the integration
  notes and the review table, with every finding of both reviews of the
  plan fixed and shown by a test or run except two that wait on the top's
  layout (`doc/design_review.rst`);
- the RTL of every unit at full size, all 28 macros;
- the testbench and reference model: 12 runs pass in the sign-off command's
  bench check; coverage and the mutant checks pass at every level (top
  26 of 30 and 17 of 20 in control logic, lane 29 and 20, tracker 26 and 19);
- the protocol models of the frame protocol and the refault pipeline
  (`make model`, outside CI);
- constraints of every level in both modes, and early sign-off of each level
  (SIGNOFF PARTIAL, the best an early run gives);
- the lane and the tracker of revision A: whole sign-off runs end in
  SIGNOFF PASS (lane run 5 on its present layout, tracker run 3);
- equivalence of the partitions' final netlists and of the top's placed
  netlist with the RTL, the scan shift through all 13 chains, the four-state
  reset check and the floorplan check (`make checks`).

Open:
- the top of both revisions. With the lanes' ingress pins spread over their
  width (route-22), the top's global route has no overflow, but its setup
  after repair is -32.9 ps on input ports (the port budgets count from a
  register clock arrival about 300 ps after the lanes' clock pins, behind a
  tree 13 to 16 buffers deep), so the routing stage stops at its gate. A
  detailed route of that global route outside the flow left no router
  violation (against 2,142 in route-7), setup +6.8 ps and hold +6.4 ps after
  repair, but 659 pins over the 150 ps slew limit on the spine stages'
  outputs. The top has no GDS, no sign-off run and no hand-off views yet
  (`runs/lane_pin_spread.rst`, `runs/top_west_end_rev_a.rst`);
- whole sign-off runs of the lane and the tracker of revision B on their
  last layouts: their earlier runs passed every layout, timing and logic
  check (lane run 2 passed whole, on the layout before the pins were
  spread);
- the lane's worst path is its port `in_valid` into the arrival clock gate's
  enable, +3.6 ps at sign-off: thin, and best mended by registering that
  enable in the RTL;
- the project's own checks that need the routed top: flat timing on routed
  netlists, the top's clock report, the static drop summed over the levels,
  and the pin comparison between the revisions (the top of revision B has
  not been placed again since the shadow pins moved).

## Building

One command rebuilds every result from the committed files:

    make signoff          # every level to GDS, then sign-off and the project's own checks
    make ci               # what CI runs: function checks, flow through routing, gate, checks, early runs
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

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

![Top of revision A as routed (route-32): the lane row (lane 0, lane 1, tracker, lane 2, lane 3), the bands, the monitor keep-out at the north-west and the two register-file stacks at the east](runs/top_rev_a_route.png)

**Release 1.0 is not made, and the design is not signed off.** All four
partition runs (lane and tracker, revisions A and B) end in SIGNOFF PASS.
The top of revision A passes 27 of its 29 sign-off checks, and fails two
by small margins: one pin over the slew limit (177 ps against 150 at the
slow corner) and the skew of its port registers (41.2 ps from the mean
against 37). The top of revision B passes 27 of 29: it fails the slew limit
(27 pins, worst 215 ps) and, from one of three random power-up states, the
gate-level bench, where an assertion in lane 2 fires within the first six
cycles. Every open item stands below and, where the
sign-off command judges it, in `signoff/pending`. The figures below come
from the runs that each row names, at commit 9815baa or earlier; no run of
`make signoff` from a clean checkout has been made yet.

## Targets and results

The targets of the requirements are listed against the measured results
below. Each figure names the run that produced it (records under `runs/`,
rows in `runs/runs.csv`) and the commit at which it was recorded.

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Page rate at 128 bits a lane | 64 cycles a page | 64.00 cycles a page | sign-off bench of every run below (`bench_page_cycles`) |
| Lane datapath width | 64 to 128 bits | 128 | the same (`bench_lane_bits`) |
| Refault answer | at most 7 cycles | 6 cycles | the same (`bench_refault_cycles`) |
| Core clock 740 ps, setup (slow corner) | 0 ps | lane +32.5 ps (A), +20.4 ps (B); tracker +29.2 ps (A), +26.6 ps (B); top A +13.7 ps; top B +24.7 ps | sign-off lane A run 7 (a73f183), tracker A run 5 (378f0c6), lane B run 4 and tracker B run 3 (851c009), top A run 3 (896608d), top B run 1 (9815baa) |
| Hold (fast corner) | 0 ps | lane +6.4 ps (A), +6.7 ps (B); tracker +8.1 ps (A), +8.8 ps (B); top A +6.9 ps; top B +8.3 ps | the same runs |
| Setup and hold uncertainty | 22 / 30 ps setup, 8 ps hold | in the constraints of every level | `constraints/` |
| Port budgets (west, north, south, east) | section 4 of the requirements | met at the top's sign-off in both modes | top A run 3 |
| SLVT share of cells | at most 25% | lane 1.07% (A), 2.13% (B); tracker 12.72% (A), 11.25% (B); top 2.47% (A), 2.81% (B) | lane route-9 and route-4 (B), tracker route-4 (A and B), top route-32 and route-6 (B) |
| Static IR drop | 3% a rail: top 2.0%, partitions 1.0% | lane 0.39% (A and B); tracker 0.84% (A), 0.74% (B); top A 1.83% (VSS) and 1.78% (VDD); top B 1.76% (VSS) and 1.65% (VDD) | the sign-off runs above |
| Slew limit | 150 ps | partitions met; top A one pin at 177 ps (slow corner); top B 27 pins over at the slow corner (worst 215 ps) | the sign-off runs above |
| Port registers' clock skew | 37 ps from the mean (5% of the period) | partitions met; top A 41.2 ps (76 of 2,219 port registers over); top B met | the sign-off runs above |
| Partition utilization, revision A | 60% | lane 59.93%, tracker 59.50% | sign-off lane A run 7, tracker A run 5 |
| Partition utilization, revision B | at most 66% | lane 65.58%, tracker 64.40% | sign-off lane B run 4, tracker B run 3 |
| Channels between partitions | at most 12 um | 6.912 um | `flow/plan.tcl`, `runs/floorplan_sizing.rst` |
| Outline at 60% partition utilization | about 1.6:1, at most 155,734 um2 | 501.12 x 310.77 um (1.613:1, 155,733 um2); B 501.12 x 285.66 um | the goal check of top A run 3 |
| Sign-off, every level, both revisions | SIGNOFF PASS | lane A, lane B, tracker A and tracker B pass; top A SIGNOFF FAIL (clocks, electrical); top B SIGNOFF FAIL (electrical, gatesim) | `runs/signoff/` |

The RTL is frozen at commit 82316a8 (no RTL file has changed since), and
both revisions of each level are laid out from one synthesized netlist
(`runs/frozen_netlist.rst`). Cells after routing, revision A: lane 22,486,
tracker 58,200, top 59,586; with four lanes, 207,730 in all.

## State

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst` with the top's
  power grid derived in section 8), the integration notes
  (`doc/integration.rst`, tables generated from the layouts by
  `scripts/integration_tables.py`) and the review table
  (`doc/design_review.rst`; DR-15 stays open);
- the RTL of every unit at full size, all 28 macros;
- the testbench and reference model, coverage and the mutant checks, which
  pass in every sign-off run above;
- the partitions' timing views: they were written without wires, which put
  every partition output 70 to 134 ps early in the top's timing; they now
  carry the extracted wires, and flat timing across the hierarchy passes
  at both corners in both modes on revision A, within 5 ps of the views at
  the slow corner (`runs/flat_timing_views.rst`);
- the lane and the tracker of both revisions: SIGNOFF PASS (lane A run 7,
  tracker A run 5 at 59.50%, lane B run 4, tracker B run 3 at 64.40%);
- the top of revision A: GDS with no router violation (route-32); sign-off
  run 3 passes 27 of 29 checks, with the static drop at 1.83% on its new
  grid;
- the top of revision B: GDS with no router violation (route-6), since the
  south band keeps revision A's height; sign-off run 1 passes 27 of 29
  checks, among them the clocks and the static drop (1.76%);
- the hand-off views of both revisions (`make handoff REV=a`, `REV=b`):
  GDS, LEF (revision B's abstract with the die as its outline), Liberty at
  SS, TT and FF, netlist, SPEF at each corner and SDC of each mode and
  corner for every level, with `MANIFEST.txt` (SHA-256 of each file) and
  `SIGNOFF.txt` (each level's verdict and figures); the tops' databases
  they come from are not signed off;
- the project's own checks on the final layouts: scan shift through all 13
  chains in both revisions, the four-state reset check, the clock reports,
  the pin comparison between the revisions (pass; it fails on a moved pin
  and on a swapped order), flat timing of both revisions (pass) and the
  static drop summed over the levels (2.65% in revision A, 2.50% in B, on
  VSS, under 3%).

Open:
- top A, clocks: port registers 41.2 ps from the mean arrival against
  37 ps (76 of 2,219 over, the worst in the shadow skid buffer); the late
  registers hang on leaf buffers that are already the largest, and a tree
  whose branches to the skid buffers start earlier was not built
  (`runs/top_closure.rst`, section 7);
- top A, electrical: one pin at 177 ps (slow corner), the net of a BUFx3
  routed at 237 um round the west channel for 88 um placed; the flow's own
  extraction read it under 150 ps;
- top B, electrical: 27 pins over the slew limit at the slow corner (worst
  215 ps), on nets in the south band under lane 0 and lane 2's pin rows that
  the router leads round at two to eight times their placed length; the
  attempts are listed in `signoff/pending` and `runs/top_closure.rst`,
  section 5;
- top B, gatesim: from one of the three random starts (seed 2), every bench
  run on the final netlist stops on the lane packer's assertion
  `a_abort_in_page` in lane 2 at 4 ns; the assertion arms on the first cycle
  at which the lane's reset reads 1, which a power-up value can give before
  the real reset; not traced further, and not fixed (the assertion is in the
  frozen RTL);
- revision B's flat timing reads the lanes' outputs up to 45 ps worse than
  the views (it passes); the difference was not traced;
- the lane's worst path is still its port `in_valid` into the arrival clock
  gate's enable, +32.5 ps in revision A (lane A run 7);
- the top's clock tree of 6 to 15 stages (latency 232 to 507 ps by the
  tree builder's estimate), deep because the top's registers are balanced
  against the partitions' clock pins plus their own trees; on revision B's
  route-4 it put two registers of the west column 107 ps apart;
- release 1.0: no run of `make signoff` from a clean checkout has been
  made, and both hand-offs come from tops that are not signed off;
- CI (`.ci/run`, `make ci`) passed 20 of 20 on a clean clone of commit
  4906e4e with an empty HOME, in about 35 minutes.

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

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

## Sign-off of commit 5cebd35

**Every level of both revisions is SIGNOFF PASS in `make signoff` of
commit 5cebd35**, run in the build folder of the release run with every
stage keyed by the content of its inputs: the partitions' layouts and
views were taken as built, the tops' ECO and finishing stages ran again
with the driver-side buffers (route-39 and B route-11), and every
sign-off run ran again, since the pending list changed. It started on
2026-12-27 at 01:33 UTC. This make did not start from a clean checkout;
the last run that did is the release run below.

| Level | Revision A | Revision B |
|---|---|---|
| `wbe_lane` | SIGNOFF PASS (run 10) | SIGNOFF PASS (run 7) |
| `wbe_tracker` | SIGNOFF PASS (run 8) | SIGNOFF PASS (run 6) |
| `wbe_top` | SIGNOFF PASS (run 7, route-39), 29 checks | SIGNOFF PASS (run 4, route-11), 29 checks |
| own checks (`make checks`, `make check-floorplan`) | PASS | PASS |

The pending list (`signoff/pending`) holds no row. Excerpts of every run
are under `runs/signoff/` (`wbe_top_a_run7.txt`, `wbe_top_b_run4.txt`
and the partitions' runs named above), the figures in `runs/signoff.csv`
and the rows in `runs/runs.csv`. The make ran from 01:33 to 04:51 UTC and
ended with exit status 0; its record is `runs/top_closure.rst`, section
17. The own checks cover scan shift through every chain, the four-state
reset check, flat timing across the hierarchy, the clock reports, the pin
comparison, the static drop summed over the levels (A: 2.63% on VSS, B:
2.48%, against 3%) and equivalence of every level with its RTL.

## Release 1.0

**Release 1.0 is commit 1ae3055, and the design is not signed off.** The
release run is `make signoff` on a clean clone of that commit with an
empty build folder, from 11:39 to 16:42 UTC on 2026-12-26
(`runs/release_1.0.rst`). Its verdicts:

| Level | Revision A | Revision B |
|---|---|---|
| `wbe_lane` | SIGNOFF PASS (run 8) | SIGNOFF PASS (run 5) |
| `wbe_tracker` | SIGNOFF PASS (run 6) | SIGNOFF PASS (run 4) |
| `wbe_top` | SIGNOFF FAIL (run 4): clocks failed, electrical open | SIGNOFF OPEN (run 2): electrical open |
| own checks (`make checks`) | PASS | PASS |

The misses of the release run, each with its figure and cause:

- top A, clocks: the port registers' skew, 41.2 ps from the mean arrival
  against 37 ps (76 of 2,219 over), all behind one copy of the shadow skid
  buffer's entry gate, whose first tree buffer stood between two groups of
  its registers 40 um apart (`runs/top_closure.rst`, section 9);
- top A, electrical (pending): one pin over the slew limit, `_57058_/A` at
  177 ps against 150 at the slow corner, a net that goes round lane 0
  through the north band (237 um routed for 88 um placed), which the
  flow's timer reads at about 120 ps where sign-off's reads 177 to 185;
- top B, electrical (pending): 27 pins over the slew limit at the
  slow corner, on nets that the router leads round under the lanes' pin
  rows in the south band (`runs/top_closure.rst`, section 5).

After the release, commit bccd9fb changed the top's clock tree stage: a
clock gate whose port registers come late is hung on an earlier tree net
(`runs/top_closure.rst`, section 9); route-33's whole sign-off run 5
(`runs/signoff/wbe_top_a_run5.txt`) passed the clocks check with the port
registers' skew at 17.5 ps. The flow of the tops' routing and ECO stages
then changed (`runs/top_closure.rst`, section 12): the nets of the
`test_mode` port, which the flow's timer had left out under the case
analysis (three of top B's 27 pins, and `_57058_/A` of top A), are
repaired; a net that a partition separates from its driver gets a buffer
on the way round; the routed repairs keep more in hand and the ECO stage
routes every round that gains. By the flow's own final reports the pins
over the slew limit fell from 9 to 1 in revision A (route-38, worst
182 ps) and from 45 to 4 in revision B (route-10, worst 162 ps).
`make signoff` of commit 03acb6a, run in the release build folder with
every stage keyed by content (`runs/top_closure.rst`, section 13), gave
SIGNOFF PASS for lane A run 9, tracker A run 7, lane B run 6 and tracker
B run 5, and SIGNOFF OPEN for top A run 6
(`runs/signoff/wbe_top_a_run6.txt`): 28 checks pass, clocks among them
(port registers' skew 19.9 ps), setup +61.0 ps, hold +5.5 ps, static drop
1.81%; electrical stays open on one net, `load_slew39179/A` at 170.6 ps
against 150. Top B run 3 (`runs/signoff/wbe_top_b_run3.txt`) is SIGNOFF
OPEN as well: 28 checks pass (port registers' skew 21.5 ps, setup
+23.6 ps, hold +9.2 ps, static drop 1.74%), and electrical stays open on
two nets, worst `load_slew43619/A` at 156.2 ps (27 pins, worst 215 ps,
in the release run). Commit 5cebd35 ends the slew class: the ECO stage puts a buffer beside
the driver of each net still over the limit (`flow/top/slew_eco.tcl`,
`runs/top_closure.rst` section 16), one in top A (route-39) and three in
top B (route-11), and the sign-off runs above pass electrical.
The project's own checks of that make pass on
revision A and on revision B but for flat timing (a hold miss of 0.56 ps
on a scan input). Its cause was the flat session's own choice of the
register from which the port budgets count (`runs/top_closure.rst`,
section 14): the flat check now takes sign-off's, and on the same
layouts it passes on both revisions, with flat 2.4 to 8.1 ps worse than
the views on each partition side (`make check-flat`, 00:38 UTC on
2026-12-27).

## Targets and results

The targets of the requirements are listed against the figures of `make
signoff` of commit 5cebd35 (sign-off runs named below; excerpts under
`runs/signoff/`, rows in `runs/signoff.csv` and `runs/runs.csv`).

| Target | Limit | Result | Run |
|---|---|---|---|
| Page rate at 128 bits a lane | 64 cycles a page | 64.00 cycles a page | bench of every run below (`bench_page_cycles`) |
| Lane datapath width | 64 to 128 bits | 128 | the same (`bench_lane_bits`, the parameter the RTL was built with) |
| Refault answer | at most 7 cycles | 6 cycles | the same (`bench_refault_cycles`) |
| Core clock 740 ps, setup (slow corner) | 0 ps | lane +32.5 ps (A), +20.4 ps (B); tracker +29.2 ps (A), +26.6 ps (B); top A +61.0 ps; top B +21.5 ps | lane A run 10, lane B run 7, tracker A run 8, tracker B run 6, top A run 7, top B run 4 |
| Hold (fast corner) | 0 ps | lane +6.4 ps (A), +6.7 ps (B); tracker +8.1 ps (A), +8.8 ps (B); top A +5.5 ps; top B +9.0 ps | the same runs |
| Setup and hold uncertainty | 22 / 30 ps setup, 8 ps hold | in the constraints of every level | `constraints/` |
| Port budgets (west, north, south, east) | section 4 of the requirements | met in both modes at every corner | top A run 7, top B run 4 |
| SLVT share of cells | at most 25% | lane 1.07% (A), 2.13% (B); tracker 12.72% (A), 11.25% (B); top 2.14% (A), 2.27% (B) | lane route-9 and route-4 (B), tracker route-4 (A and B), top route-39 and route-11 (B) |
| Static IR drop | 3% a rail: top 2.0%, partitions 1.0% | lane 0.39% (A and B); tracker 0.84% (A), 0.74% (B); top A 1.81%; top B 1.74% | the runs above |
| Slew limit | 150 ps | met at every level; worst at the tops 146.5 ps (A) and 145.2 ps (B), slow corner | the runs above |
| Port registers' clock skew | 37 ps from the mean (5% of the period) | met at every level; top A 19.9 ps, top B 21.5 ps | the runs above |
| Partition utilization, revision A | 60% | lane 59.93%, tracker 59.50% | lane route-9, tracker route-4 |
| Partition utilization, revision B | at most 66% | lane 65.58%, tracker 64.40% | lane route-4, tracker route-4 |
| Channels between partitions | at most 12 um | 6.912 um | `flow/plan.tcl`, `make check-floorplan` |
| Outline at 60% partition utilization | about 1.6:1, at most 155,734 um2 | 501.12 x 310.77 um (1.613:1, 155,733 um2); B 501.12 x 285.66 um | goal check of top A run 7 |
| Sign-off, every level, both revisions | SIGNOFF PASS | SIGNOFF PASS at every level of both revisions | the runs above |

The RTL is frozen at commit 82316a8 but for the assertions' arming
(commit 1ae3055, reason in its message: a failing gate-level run of top B),
which left every synthesized netlist byte for byte the same; both revisions
of each level are laid out from one synthesized netlist
(`runs/frozen_netlist.rst`). Cells after routing, revision A: lane 22,486,
tracker 58,200, top 59,586; with four lanes, 207,730 in all.

## State

Closed:
- the specification (`doc/interface.rst`, `doc/plan.rst` with the
  floorplan of both revisions as built and the top's power grid derived in
  section 8), the integration notes (`doc/integration.rst`, tables
  generated from the layouts by `scripts/integration_tables.py`) and the
  review table (`doc/design_review.rst`, every finding closed with its
  test or run);
- the RTL of every unit at full size, all 28 macros;
- the testbench and reference model, coverage, the mutant checks and the
  gate-level runs, which pass in every sign-off run above;
- the partitions' timing views, written one corner a session from the
  extracted layouts; flat timing across the hierarchy passes on both
  revisions, both sessions counting the port budgets from sign-off's
  reference registers (`runs/flat_timing_views.rst`,
  `runs/top_closure.rst` section 14);
- every level of both revisions: SIGNOFF PASS in `make signoff` of commit
  5cebd35 (above);
- the hand-off views of both revisions (`make handoff REV=a`, `REV=b`,
  into `build/handoff/`, not committed), written after that make from its
  layouts: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at each
  corner and SDC of each mode and corner for every level, with
  `MANIFEST.txt` and `SIGNOFF.txt`, which lists SIGNOFF PASS for every
  level;
- CI (`.ci/run`, `make ci`): 20 of 20 on a clean clone of commit 5896378
  with an empty HOME (04:57 to 05:25 UTC on 2026-12-27).

Open:
- `make signoff` from a clean checkout of the signed-off commit has not
  been run: the make above reused the release build's stages where their
  inputs' content was unchanged (the partitions' layouts and the tops'
  layouts up to the routing stage). A clean clone of commit 5896378 with
  an empty build folder rebuilt all six layouts (revision A in CI,
  revision B by `make top-finish REV=b`), and every final DEF and GDS came
  out byte for byte equal to those that the sign-off runs read
  (`runs/top_closure.rst`, section 17); the sign-off runs were not run
  again from that clone;
- the slew class of the tops is closed by a buffer beside each driver
  whose net breaks the limit after the repairs, not by removing the
  router's detours under the lanes' pin rows, which leave about 40 pins of
  each top at 138 to 147 ps at the slow corner (`runs/top_closure.rst`,
  sections 15 and 16); the attempts before, one of them a slew repair on
  global routes whose detailed route did not converge, are in sections 5,
  11 and 12;
- the views read up to 6.1 ps optimistic on input hold and 8.1 ps on
  output setup against the flat run, a remainder whose cause was not
  traced;
- revision B's mean clock arrival over every register lies about 32 ps
  before the mean over the top's own registers, from which sign-off
  counts the port budgets (0.1 ps in revision A); counted from the former,
  the hold of `scan_in[2]` into lane 1 would read -0.56 ps
  (`runs/top_closure.rst`, section 14);
- thin margins: top A's hold +5.5 ps and top B's setup +21.5 ps
  (`scan_in[5]` into lane 2, against lane 2's early clock pin); the
  lane's worst path is still its port `in_valid` into the arrival clock
  gate's enable, +32.5 ps in revision A.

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

run,level,revision,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,utilization_pct,slvt_pct,record
synth-1,wbe_lane,-,synthesis,-14,,,,,3115.7,15923,,0.0,runs/synthesis.rst
synth-1,wbe_tracker,-,synthesis,-21,,,,,7045.5,50768,,0.0,runs/synthesis.rst
synth-1,wbe_top,-,synthesis,2,,,,,5635.4,34453,,0.0,runs/synthesis.rst
place-1,wbe_lane,a,placement,75.0,0.0,-8.0,,,3919.5,18379,58.00,0.98,runs/placement_rev_a.rst
place-1,wbe_tracker,a,placement,-4.7,-10.6,-7.1,,,8309.8,56417,55.07,7.19,runs/placement_rev_a.rst
place-1,wbe_top,a,placement,-218.9,-27667.4,-6.2,,,8455.6,53983,,4.74,runs/placement_rev_a.rst
place-2,wbe_lane,a,placement,44.4,0.0,-9.6,,,,18250,57.95,0.35,runs/placement_rev_a.rst
place-2,wbe_tracker,a,placement,9.5,0.0,-7.1,,,,56492,55.09,7.21,runs/placement_rev_a.rst
place-2,wbe_top,a,placement,-405.3,-39935.5,-6.1,,,,53758,,5.38,runs/placement_rev_a.rst
place-3,wbe_top,a,placement,,,,,,,,,,runs/placement_top_regions.rst
place-4,wbe_top,a,placement,-1007.8,-158506.4,0.5,,,11489.1,91530,64.71,9.79,runs/placement_top_regions.rst
place-5,wbe_top,a,placement,-106.3,-5602.2,-2.4,,,8724.9,55096,62.91,2.67,runs/placement_top_regions.rst
place-6,wbe_top,a,placement,31.5,0.0,-2.4,,,8741.1,54095,62.92,3.19,runs/placement_top_regions.rst
place-6,wbe_top,b,placement,9.8,0.0,0.0,,,8685.5,53610,63.56,3.21,runs/placement_top_regions.rst
place-7,wbe_top,a,placement,17.6,0.0,-2.1,,,8758.9,54032,62.93,2.51,runs/placement_top_regions.rst
cts-1,wbe_lane,a,clock tree (hold repair at its buffer cap),2.0,0.0,-55.9,,,4343.5,23496,60.56,0.68,runs/route_partitions.rst
route-1,wbe_lane,a,detailed route,5.7,0.0,7.4,0,0,4287.6,23015,60.22,2.26,runs/route_partitions.rst
signoff-1,wbe_lane,a,sign-off FAIL (port buffers),7.1,0.0,6.6,0,0,4287.6,,,,runs/signoff/wbe_lane_a_run1.txt
route-2,wbe_lane,a,global route (stopped at the gate),-34.1,,8.9,0,,,,60.07,,runs/route_partitions.rst
route-3,wbe_lane,a,detailed route,29.2,0.0,8.1,0,0,4286.7,23002,60.22,0.71,runs/route_partitions.rst
signoff-2,wbe_lane,a,sign-off OPEN (bench),32.9,0.0,5.6,0,0,4286.7,,,,runs/signoff/wbe_lane_a_run2.txt
route-4,wbe_lane,a,global route (stopped at the gate),-18.2,,7.3,0,,,23510,60.39,,runs/route_partitions.rst
route-5,wbe_lane,a,detailed route,17.0,0.0,7.9,0,0,4328.1,23983,60.46,0.94,runs/route_partitions.rst
route-6,wbe_lane,a,detailed route,17.2,0.0,7.7,0,0,4328.1,24001,60.47,0.94,runs/route_partitions.rst
route-1,wbe_tracker,a,detailed route (overflow not gated),24.4,0.0,9.1,,0,8576.1,59213,56.71,11.71,runs/route_partitions.rst
route-2,wbe_tracker,a,detailed route (17 overflow edges; chains cut),23.3,0.0,7.1,17,0,8615.0,59336,56.95,11.85,runs/route_partitions.rst
signoff-1,wbe_tracker,a,sign-off FAIL (IR drop 1.23%),24.6,0.0,8.1,17,0,8615.0,,,,runs/signoff/wbe_tracker_a_run1.txt
route-3,wbe_tracker,a,detailed route,36.0,0.0,9.5,0,0,8656.3,58724,57.21,13.01,runs/route_partitions.rst
route-1,wbe_lane,b,detailed route,12.8,0.0,7.4,0,0,4302.2,23082,65.61,0.75,runs/route_partitions.rst
route-2,wbe_lane,b,detailed route,34.5,0.0,7.7,0,0,4277.1,22854,65.45,0.54,runs/route_partitions.rst
route-1,wbe_tracker,b,detailed route (chains cut),24.4,0.0,8.7,0,0,8508.8,58008,61.25,11.53,runs/route_partitions.rst
route-2,wbe_tracker,b,global route (stopped: 2 overflow edges),,,,2,,,,,,runs/route_partitions.rst
route-3,wbe_tracker,b,detailed route,31.5,0.0,11.1,0,0,8592.1,58385,61.81,13.10,runs/route_partitions.rst
signoff-3,wbe_lane,a,sign-off FAIL (pending rows only),11.1,0.0,7.4,0,0,4328.1,,,,runs/signoff/wbe_lane_a_run3.txt
signoff-2,wbe_tracker,a,sign-off OPEN (mutants; gate-level bench),44.3,0.0,6.2,0,0,8656.3,,,,runs/signoff/wbe_tracker_a_run2.txt
place-8,wbe_top,a,placement,-96.4,-26223.5,-6.2,,,8378.7,49905,62.69,2.97,runs/top_route_rev_a.rst
cts-1,wbe_top,a,clock tree,11.3,0.0,6.5,,,8922.4,57538,63.04,2.17,runs/top_route_rev_a.rst
route-1,wbe_top,a,global route (failed),,,,235677,,,,,,runs/top_route_rev_a.rst
route-2,wbe_top,a,global route (failed),,,,112326,,,,,,runs/top_route_rev_a.rst
route-3,wbe_top,a,global route (failed),,,,4486,,,,,,runs/top_route_rev_a.rst
route-4,wbe_top,a,global route (failed),,,,9,,,,,,runs/top_route_rev_a.rst
route-5,wbe_top,a,global route repair (failed),-1935.5,,,,,,,,,runs/top_route_rev_a.rst
route-6,wbe_top,a,global route gate (failed),5.4,0.0,-42.6,0,,,,,,runs/top_route_rev_a.rst
route-7,wbe_top,a,global route,5.3,0.0,0.4,0,,9737.3,64896,63.57,3.71,runs/top_route_rev_a.rst
route-7,wbe_top,a,detailed route (does not close),-26.4,-26.4,-2.4,0,2142,9737.3,64896,63.57,3.71,runs/top_route_rev_a.rst
route-8,wbe_top,a,global route gate (failed),-52.6,,7.7,0,,9142.2,59590,63.18,2.76,runs/top_route_rev_a.rst
signoff-1,wbe_lane,b,sign-off FAIL (bench run under edit),36.3,0.0,7.1,0,0,4277.1,,,,runs/signoff/wbe_lane_b_run1.txt
signoff-1,wbe_tracker,b,sign-off FAIL (reset runs on a changing top RTL; mutants open),39.9,0.0,7.8,0,0,8592.1,,,,runs/signoff/wbe_tracker_b_run1.txt
synth-2,wbe_top,-,synthesis,1,,,,,7722.3,34595,,,runs/top_west_end_rev_a.rst
route-9,wbe_top,a,global route (failed),,,,121,,,,,,runs/top_west_end_rev_a.rst
route-10,wbe_top,a,global route (failed),,,,4786,,,,,,runs/top_west_end_rev_a.rst
route-11,wbe_top,a,global route repair (failed),-249.8,,-110.5,0,,,,,,runs/top_west_end_rev_a.rst
route-12,wbe_top,a,global route gate (failed),-45.9,,8.0,0,,,,,,runs/top_west_end_rev_a.rst
route-13,wbe_top,a,global route repair (failed),-302.2,,-51.4,1,,,,,,runs/top_west_end_rev_a.rst
route-14,wbe_top,a,global route gate (failed),-290.8,,-52.4,0,,,,,,runs/top_west_end_rev_a.rst
route-15,wbe_top,a,global route gate (failed),-208.6,,-21.4,0,,,,,,runs/top_west_end_rev_a.rst
route-16,wbe_top,a,global route (failed),,,,1,,,,,,runs/top_west_end_rev_a.rst
route-17,wbe_top,a,global route gate (failed),-298.8,,5.6,0,,,,,,runs/top_west_end_rev_a.rst
route-18,wbe_top,a,global route gate (failed),-96.9,,-15.3,0,,,,,,runs/top_west_end_rev_a.rst
signoff-4,wbe_lane,a,sign-off PASS,11.1,0.0,7.4,0,0,4328.1,,,,runs/signoff/wbe_lane_a_run4.txt
route-19,wbe_top,a,global route gate (failed),-50.7,,2.0,0,,,,,,runs/top_west_end_rev_a.rst
route-20,wbe_top,a,global route gate (failed),-70.5,,0.9,0,,,,,,runs/top_west_end_rev_a.rst
route-21,wbe_top,a,global route gate (failed),-68.8,,0.4,0,,9619.0,63504,63.49,10.55,runs/top_west_end_rev_a.rst
signoff-3,wbe_tracker,a,sign-off PASS,44.3,0.0,6.2,0,0,8656.3,,,,runs/signoff/wbe_tracker_a_run3.txt
signoff-2,wbe_lane,b,sign-off PASS,36.3,0.0,7.1,0,0,4277.1,,,,runs/signoff/wbe_lane_b_run2.txt
route-7,wbe_lane,a,detailed route (pin at the corner),23.5,0.0,8.8,0,1,4363.8,24104,60.68,0.47,runs/lane_pin_spread.rst
route-8,wbe_lane,a,detailed route,6.3,0.0,7.5,0,0,4311.6,23353,60.37,0.76,runs/lane_pin_spread.rst
route-3,wbe_lane,b,detailed route,29.3,0.0,6.8,0,0,4305.8,23119,65.64,0.07,runs/lane_pin_spread.rst
synth-3,wbe_top,-,synthesis,1,,,,,7736.3,34665,,,runs/lane_pin_spread.rst
route-22,wbe_top,a,global route gate (failed),-32.9,-740.7,4.2,0,,9089.4,57645,63.15,1.77,runs/lane_pin_spread.rst
signoff-5,wbe_lane,a,sign-off PASS,3.6,0.0,7.3,0,0,4311.6,,,,runs/signoff/wbe_lane_a_run5.txt
signoff-3,wbe_lane,b,sign-off PASS,32.3,0.0,5.0,0,0,4305.8,,,,runs/signoff/wbe_lane_b_run3.txt
signoff-2,wbe_tracker,b,sign-off PASS,39.9,0.0,7.8,0,0,8592.1,,,,runs/signoff/wbe_tracker_b_run2.txt
route-23,wbe_top,a,global route gate (failed),-46.3,-211.7,7.5,0,,,,,,runs/top_clock_entry_rev_a.rst
route-24,wbe_top,a,global route gate (failed),-170.8,,-5.3,0,,,,,,runs/top_clock_entry_rev_a.rst
route-25,wbe_top,a,detailed route,8.9,0.0,6.1,0,0,9262.5,60937,63.26,2.35,runs/top_clock_entry_rev_a.rst
route-26,wbe_top,a,finish (GDS),5.7,0.0,6.1,0,0,9803.6,66375,63.61,2.23,runs/top_clock_entry_rev_a.rst
signoff-1,wbe_top,a,sign-off FAIL,9.4,0.0,5.4,0,0,9803.6,,63.61,2.23,runs/signoff/wbe_top_a_run1.txt
signoff-2,wbe_top,a,sign-off OPEN (ir electrical),9.4,0.0,5.4,0,0,9803.6,,63.61,2.23,runs/signoff/wbe_top_a_run2.txt
route-1,wbe_top,b,detailed route (1583 violations),,,,0,1583,,,,,runs/top_clock_entry_rev_a.rst
route-9,wbe_lane,a,finish (GDS),18.8,0.0,,0,0,,,59.93,,runs/flat_timing_views.rst
route-4,wbe_lane,b,finish (GDS),20.3,0.0,,0,0,,,65.58,,runs/flat_timing_views.rst
route-4,wbe_tracker,a,finish (GDS),20.9,0.0,,0,0,,,59.50,,runs/flat_timing_views.rst
route-4,wbe_tracker,b,finish (GDS),23.8,0.0,,0,0,,,64.40,,runs/flat_timing_views.rst
route-27,wbe_top,a,finish (GDS; 9 pins over the slew limit),5.5,0.0,6.0,0,0,9375.8,61511,62.85,2.54,runs/flat_timing_views.rst
route-2,wbe_top,b,detailed route (94 pins over the slew limit),19.6,0.0,9.6,0,0,8943.1,56534,63.25,2.41,runs/flat_timing_views.rst
signoff-6,wbe_lane,a,sign-off FAIL (record only),32.5,0.0,6.4,0,0,4238.2,,,,runs/signoff/wbe_lane_a_run6.txt
signoff-4,wbe_tracker,a,sign-off FAIL (record only),29.2,0.0,8.1,0,0,8576.6,,,,runs/signoff/wbe_tracker_a_run4.txt
signoff-7,wbe_lane,a,sign-off PASS,32.5,0.0,6.4,0,0,4238.2,,,,runs/signoff/wbe_lane_a_run7.txt
signoff-5,wbe_tracker,a,sign-off PASS,29.2,0.0,8.1,0,0,8576.6,,,,runs/signoff/wbe_tracker_a_run5.txt
route-28,wbe_top,a,routing ECO (66 pins over the slew limit; M5 every 2.7 um),9.5,0.0,8.6,0,0,9083.3,58722,62.66,2.80,runs/top_closure.rst
route-3,wbe_top,b,detailed route (109 pins over the slew limit; M5 every 2.7 um),0.6,0.0,7.1,0,0,,,63.49,,runs/top_closure.rst
route-29,wbe_top,a,detailed route trial (26 pins over the slew limit; M5 every 5.4 um),18.7,0.0,6.3,0,0,,,,,runs/top_closure.rst
signoff-4,wbe_lane,b,sign-off PASS,20.4,0.0,6.7,0,0,4298.2,,,,runs/signoff/wbe_lane_b_run4.txt
signoff-3,wbe_tracker,b,sign-off PASS,26.6,0.0,8.8,0,0,8530.3,,,,runs/signoff/wbe_tracker_b_run3.txt
route-30,wbe_top,a,global route (stopped: 1 edge over after the repair),,,,1,,,,,,runs/top_closure.rst
route-4,wbe_top,b,global route (stopped: setup -40.1 ps beyond the gate),-40.1,,,0,,,,,,runs/top_closure.rst
route-31,wbe_top,a,routing ECO (detailed route did not converge: 106390 violations),18.9,,5.6,1,106390,,,,,runs/top_closure.rst
route-32,wbe_top,a,finish (GDS),19.3,0.0,6.3,0,0,9103.5,59586,62.67,2.47,runs/top_closure.rst
signoff-3,wbe_top,a,sign-off FAIL (clocks: port skew 41.2 ps; electrical: 1 pin 177 ps),13.7,0.0,6.9,0,0,9103.5,,62.67,2.47,runs/signoff/wbe_top_a_run3.txt
route-5,wbe_top,b,detailed route (stopped by hand after route-31's result),,,,,,,,,,runs/top_closure.rst
route-6,wbe_top,b,finish (GDS; 45 pins over the slew limit),9.8,0.0,8.2,0,0,,59418,63.47,2.81,runs/top_closure.rst
signoff-1,wbe_top,b,sign-off FAIL (gatesim: lane 2 assertion from one random start; electrical: 27 pins),24.7,0.0,8.3,0,0,9259.3,,63.47,2.81,runs/signoff/wbe_top_b_run1.txt
route-33,wbe_top,a,finish (GDS; clock gate of the shadow skid's port registers re-hung),32.2,0.0,6.5,0,0,9022.0,57838,62.62,2.60,runs/top_closure.rst
signoff-8,wbe_lane,a,sign-off PASS (release 1.0 run),32.5,0.0,6.4,0,0,4238.2,,,,runs/signoff/wbe_lane_a_run8.txt
signoff-5,wbe_lane,b,sign-off PASS (release 1.0 run),20.4,0.0,6.7,0,0,4298.2,,,,runs/signoff/wbe_lane_b_run5.txt
signoff-6,wbe_tracker,a,sign-off PASS (release 1.0 run),29.2,0.0,8.1,0,0,8576.6,,,,runs/signoff/wbe_tracker_a_run6.txt
signoff-4,wbe_tracker,b,sign-off PASS (release 1.0 run),26.6,0.0,8.8,0,0,8530.3,,,,runs/signoff/wbe_tracker_b_run4.txt
signoff-4,wbe_top,a,sign-off FAIL (release 1.0 run; clocks: port skew 41.2 ps; electrical open: 1 pin 177 ps),13.7,0.0,6.9,0,0,9103.5,,62.67,2.47,runs/signoff/wbe_top_a_run4.txt
signoff-2,wbe_top,b,sign-off OPEN (release 1.0 run; electrical open: 27 pins),24.7,0.0,8.3,0,0,9259.3,,63.47,2.81,runs/signoff/wbe_top_b_run2.txt
signoff-5,wbe_top,a,sign-off FAIL (route-33; levels: no partition runs in the build folder; electrical open: 5 pins; clocks pass),47.5,0.0,4.5,0,0,9022.0,,62.62,2.60,runs/signoff/wbe_top_a_run5.txt
route-34,wbe_top,a,finish (GDS; routed repair with 30% slew margin; scratch copy; not kept),32.2,0.0,6.5,0,0,9031.5,57943,62.62,2.62,runs/top_closure.rst
route-35,wbe_top,a,finish (GDS; test mode free from the tree stage on; routed repair at 30%; not kept),15.3,0.0,6.9,0,0,,,,,runs/top_closure.rst
route-7,wbe_top,b,ECO (as route-35; 639 pins over the slew limit after routing; stopped by hand),-4.6,,9.0,0,0,,,,,runs/top_closure.rst
route-36,wbe_top,a,finish (GDS; detour buffers; test mode free from the routing stage on; ECO at 30% with every gain routed; 10 pins over the slew limit; not kept),38.0,0.0,6.1,0,0,9054.0,57881,62.64,2.14,runs/top_closure.rst
route-8,wbe_top,b,finish (GDS; as route-36; 6 pins over the slew limit; not kept),13.7,0.0,9.9,0,0,9218.8,59435,63.45,2.27,runs/top_closure.rst
route-37,wbe_top,a,global route (slew repaired on global routes; timing at global route; the detailed route left 112200 router violations; stopped),27.2,,7.9,0,112200,,,,,runs/top_closure.rst
route-9,wbe_top,b,global route (as route-37; timing at global route; the detailed route left 104961 router violations; stopped),-18.8,,8.0,0,104961,,,,,runs/top_closure.rst
route-38,wbe_top,a,finish (GDS; ECO at 5% with every gain routed; 1 net over the slew limit),38.0,0.0,6.1,0,0,9054.9,57892,62.64,2.14,runs/top_closure.rst
route-10,wbe_top,b,finish (GDS; as route-38; 3 nets over the slew limit),8.5,0.0,9.9,0,0,9216.6,59398,63.44,2.27,runs/top_closure.rst
signoff-9,wbe_lane,a,sign-off PASS (make signoff of commit 03acb6a),32.5,0.0,6.4,0,0,4238.2,,,,runs/signoff/wbe_lane_a_run9.txt
signoff-7,wbe_tracker,a,sign-off PASS (make signoff of commit 03acb6a),29.2,0.0,8.1,0,0,8576.6,,,,runs/signoff/wbe_tracker_a_run7.txt
signoff-6,wbe_lane,b,sign-off PASS (make signoff of commit 03acb6a),20.4,0.0,6.7,0,0,4298.2,,,,runs/signoff/wbe_lane_b_run6.txt
signoff-5,wbe_tracker,b,sign-off PASS (make signoff of commit 03acb6a),26.6,0.0,8.8,0,0,8530.3,,,,runs/signoff/wbe_tracker_b_run5.txt
signoff-6,wbe_top,a,sign-off OPEN (route-38; make signoff of commit 03acb6a; electrical open: 1 net at 170.6 ps),61.0,0.0,5.5,0,0,9054.9,,62.64,2.14,runs/signoff/wbe_top_a_run6.txt
signoff-3,wbe_top,b,sign-off OPEN (route-10; make signoff of commit 03acb6a; electrical open: 2 nets; worst 156.2 ps),23.6,0.0,9.2,0,0,9216.6,,63.44,2.27,runs/signoff/wbe_top_b_run3.txt
route-39,wbe_top,a,finish (GDS; as route-38 with a buffer beside the driver of each net left over the slew limit after the ECO stage's repair: 1 buffer; 0 pins over the limit),38.0,0.0,6.1,0,0,9055.0,57893,62.64,2.14,runs/top_closure.rst
route-11,wbe_top,b,finish (GDS; as route-39: 3 buffers in two rounds; 0 pins over the slew limit),8.5,0.0,9.9,0,0,9217.0,59401,63.44,2.27,runs/top_closure.rst
signoff-10,wbe_lane,a,sign-off PASS (make signoff of commit 5cebd35),32.5,0.0,6.4,0,0,4238.2,,,,runs/signoff/wbe_lane_a_run10.txt
signoff-8,wbe_tracker,a,sign-off PASS (make signoff of commit 5cebd35),29.2,0.0,8.1,0,0,8576.6,,,,runs/signoff/wbe_tracker_a_run8.txt
signoff-7,wbe_lane,b,sign-off PASS (make signoff of commit 5cebd35),20.4,0.0,6.7,0,0,4298.2,,,,runs/signoff/wbe_lane_b_run7.txt
signoff-6,wbe_tracker,b,sign-off PASS (make signoff of commit 5cebd35),26.6,0.0,8.8,0,0,8530.3,,,,runs/signoff/wbe_tracker_b_run6.txt
signoff-7,wbe_top,a,sign-off PASS (route-39; make signoff of commit 5cebd35),61.0,0.0,5.5,0,0,9055.0,,62.64,2.14,runs/signoff/wbe_top_a_run7.txt
signoff-4,wbe_top,b,sign-off PASS (route-11; make signoff of commit 5cebd35),21.5,0.0,9.0,0,0,9217.0,,63.44,2.27,runs/signoff/wbe_top_b_run4.txt
route-5,wbe_tracker,a,global route (stopped: 1 M5 gcell edge over by one track; netlist with the frame-end order of a page's frames only),21.2,0.0,-7.3,1,,8590.2,59047,59.59,10.05,runs/mended_rtl.rst
route-6,wbe_tracker,a,global route (trial on route-5's placement input: routability-driven timing-driven placement only; 1 edge over as before),21.2,0.0,-7.3,1,,,,59.59,,runs/mended_rtl.rst
route-7,wbe_tracker,a,detailed route (trial: routability-driven placement at a density of 0.61; tightest bin 98%),21.8,0.0,8.8,0,0,8830.6,61938,61.15,14.55,runs/mended_rtl.rst
route-8,wbe_tracker,a,detailed route (trial: M5 global-route adjustment 0.10; tightest bin 119%),17.0,0.0,10.2,0,,8842.4,62569,,13.04,runs/mended_rtl.rst
route-5,wbe_tracker,b,finish (GDS; netlist with the frame-end order of a page's frames only),21.1,0.0,8.7,0,0,8799.8,60682,66.31,,runs/mended_rtl.rst
route-9,wbe_tracker,a,finish (GDS; every mend; routability-driven placement at 0.61),16.0,0.0,10.1,0,0,8870.3,61641,61.41,9.84,runs/mended_rtl.rst
route-6,wbe_tracker,b,finish (GDS; every mend; routability-driven placement at 0.61),35.3,0.0,10.5,0,0,8981.6,61940,67.59,13.59,runs/mended_rtl.rst
route-10,wbe_lane,a,finish (GDS; mended RTL; figures of route-9),18.8,0.0,9.1,0,0,4238.2,22486,59.93,1.07,runs/mended_rtl.rst
route-5,wbe_lane,b,finish (GDS; mended RTL; figures of route-4),20.3,0.0,6.7,0,0,4298.2,23553,65.58,2.13,runs/mended_rtl.rst
route-40,wbe_top,a,finish (GDS; mended RTL; slew ECO beside the drivers: 23 to 8 pins in the flow's report; judge run: 5 pins over 150 ps at sign-off),9.5,0.0,8.6,0,0,,,,,runs/mended_rtl.rst
route-41,wbe_top,a,ECO trial (buffer at the centre of each long wire's bounding box: 23 to 49 pins; taken back),9.5,0.0,8.6,0,0,,,,,runs/mended_rtl.rst
route-42,wbe_top,a,finish (GDS; slew ECO beside the drivers then at the wire point farthest from the pins: 23 to 8 to 6 pins in the flow's report; judge run: slack and electrical pass),9.5,0.0,8.6,0,0,9303.0,61347,62.80,2.66,runs/mended_rtl.rst
route-12,wbe_top,b,finish (GDS; mended RTL; slew ECO beside the drivers: 46 to 6 to 4 pins; judge run: 4 pins over 150 ps at sign-off),5.2,0.0,9.2,0,0,,,,,runs/mended_rtl.rst
route-13,wbe_top,b,finish (GDS; slew ECO as route-42: 46 to 6 to 5 to 1 pins; judge run: slack and electrical pass),5.0,0.0,9.2,0,0,9313.6,60001,63.51,3.42,runs/mended_rtl.rst
route-10,wbe_tracker,a,finish (GDS; make signoff from a clean checkout; as route-9 with the stitch's tie-off net renamed),16.0,0.0,10.1,0,0,8870.3,61641,61.41,9.84,runs/mended_rtl.rst
route-43,wbe_top,a,finish (GDS; make signoff from a clean checkout; figures of route-42; one tie-off net renamed),9.5,0.0,8.6,0,0,9303.0,61347,62.80,2.66,runs/mended_rtl.rst
route-14,wbe_top,b,finish (GDS; make signoff from a clean checkout; figures of route-13; one tie-off net renamed),5.0,0.0,9.2,0,0,9313.6,60001,63.51,3.42,runs/mended_rtl.rst
signoff-11,wbe_lane,a,sign-off PASS (route-10; make signoff of commit 9c734a8 from a clean checkout),32.5,0.0,6.4,0,0,4238.2,,,,runs/signoff/wbe_lane_a_run11.txt
signoff-9,wbe_tracker,a,sign-off PASS (route-10; make signoff of commit 9c734a8 from a clean checkout),21.1,0.0,9.8,0,0,8870.3,,,,runs/signoff/wbe_tracker_a_run9.txt
signoff-8,wbe_lane,b,sign-off PASS (route-5; make signoff of commit 9c734a8 from a clean checkout),20.4,0.0,6.7,0,0,4298.2,,,,runs/signoff/wbe_lane_b_run8.txt
signoff-7,wbe_tracker,b,sign-off PASS (route-6; make signoff of commit 9c734a8 from a clean checkout),39.6,0.0,7.4,0,0,8981.6,,,,runs/signoff/wbe_tracker_b_run7.txt
signoff-8,wbe_top,a,sign-off PASS (route-43; make signoff of commit 9c734a8 from a clean checkout),25.7,0.0,2.7,0,0,9303.0,,62.80,2.66,runs/signoff/wbe_top_a_run8.txt
signoff-5,wbe_top,b,sign-off PASS (route-14; make signoff of commit 9c734a8 from a clean checkout),14.1,0.0,9.3,0,0,9313.6,,63.51,3.42,runs/signoff/wbe_top_b_run5.txt
route-44,wbe_top,a,finish (GDS; ingress binding behind a waiting last or error pair),9.3,0.0,9.0,0,0,9128.0,57934,62.69,3.26,runs/binding_behind_last.rst
route-15,wbe_top,b,finish (GDS; ingress binding behind a waiting last or error pair),18.8,0.0,7.4,0,0,9171.8,58441,63.41,2.30,runs/binding_behind_last.rst
signoff-12,wbe_lane,a,sign-off PASS (route-10; commit 587cf98 in the clean clone),32.5,0.0,6.4,0,0,4238.2,,,,runs/signoff/wbe_lane_a_run12.txt
signoff-10,wbe_tracker,a,sign-off PASS (route-10; commit 587cf98 in the clean clone),21.1,0.0,9.8,0,0,8870.3,,,,runs/signoff/wbe_tracker_a_run10.txt
signoff-9,wbe_lane,b,sign-off PASS (route-5; commit 587cf98 in the clean clone),20.4,0.0,6.7,0,0,4298.2,,,,runs/signoff/wbe_lane_b_run9.txt
signoff-8,wbe_tracker,b,sign-off PASS (route-6; commit 587cf98 in the clean clone),39.6,0.0,7.4,0,0,8981.6,,,,runs/signoff/wbe_tracker_b_run8.txt
signoff-9,wbe_top,a,sign-off PASS (route-44; commit 587cf98 in the clean clone),25.2,0.0,6.1,0,0,9128.0,,62.69,3.26,runs/signoff/wbe_top_a_run9.txt
signoff-6,wbe_top,b,sign-off PASS (route-15; commit 587cf98 in the clean clone),25.6,0.0,7.6,0,0,9171.8,,63.41,2.30,runs/signoff/wbe_top_b_run6.txt
signoff-13,wbe_lane,a,sign-off PASS (route-10 made again on a new machine; commit 07766bd in a clean clone),32.5,0.0,6.4,0,0,4238.2,,,,runs/signoff/wbe_lane_a_run13.txt
signoff-11,wbe_tracker,a,sign-off PASS (route-10 made again on a new machine; commit 07766bd in a clean clone),21.1,0.0,9.8,0,0,8870.3,,,,runs/signoff/wbe_tracker_a_run11.txt
signoff-10,wbe_lane,b,sign-off PASS (route-5 made again on a new machine; commit 07766bd in a clean clone),20.4,0.0,6.7,0,0,4298.2,,,,runs/signoff/wbe_lane_b_run10.txt
signoff-9,wbe_tracker,b,sign-off PASS (route-6 made again on a new machine; commit 07766bd in a clean clone),39.6,0.0,7.4,0,0,8981.6,,,,runs/signoff/wbe_tracker_b_run9.txt
signoff-10,wbe_top,a,sign-off PASS (route-44 made again on a new machine; commit 07766bd in a clean clone),25.2,0.0,6.1,0,0,9128.0,,62.69,3.26,runs/signoff/wbe_top_a_run10.txt

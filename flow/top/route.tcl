# ---------------------------------------------------------------------------
# route.tcl
# Top routing stage: global route, repair, detailed route
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. settings.tcl]
source $flow_dir/read.tcl
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
set out $::env(FLOW_OUT)
unset_case_analysis [get_ports scan_en]
# Test mode is static too, but sign-off times the slew of its nets under
# the case analysis, where the flow's timer leaves them out: in top B's
# release run three of the 27 pins over the slew limit (load_slew44137/A
# at 215 ps) were on test-mode nets that the flow read at 0 to 82 ps. The
# repairs on routed wires see those nets with test mode left free: it
# selects no clock, and with no input delay it starts no timed path. The
# tree stage keeps it held: left free there (route-35, route-7 of revision
# B), its repairs changed the placement of the south band, and revision B
# came out of the routing stage with 639 pins over the limit in place of
# 209.
unset_case_analysis [get_ports test_mode]
set_wire_rc -clock -layer M5
source $flow_dir/top/detours.tcl

# ===========================================================================
# Global route
# ===========================================================================
# The router writes its congestion report only where edges overflow; a
# route with overflow stops the stage here, before or after repair.
proc check_overflow {report} {
  if {[file exists $report] && [file size $report] > 0} {
    set handle [open $report]
    set edges  [regexp -all -line {^violation type} [read $handle]]
    close $handle
    write_db [file rootname $report].odb
    error "global route: $edges gcell edges overflow, see $report"
  }
}

# The spine leaves the south band's west end as 1,075 trunks beside lane 0's
# pin row. Behind the tree and hold repair, the platform's cut of 0.25 left
# 3,947 edges there over by 4,486 tracks, every one with free tracks; 0.15
# left 98 edges over by one track, and 0.10 and 0.05 left 21 and 9 where
# the merge chain passes the west register-file stack. The top is judged
# against the whole track count (no cut), and the detailed route has to
# confirm it with no violation.
set top_route_adjustments {M2-M7 0.0}
foreach {layers adjustment} $top_route_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Loads that a partition separates from their drivers get a buffer on the
# way round (detours.tcl), here and again behind the repair below.
set detour_count [detour_buffers]
if {$detour_count > 0} {
  detailed_placement
}
puts "detour buffers before global route: $detour_count"
file delete $out/congestion.rpt
global_route -congestion_report_file $out/congestion.rpt -verbose
check_overflow $out/congestion.rpt
estimate_parasitics -global_routing
set ::env(FLOW_STAGE) groute_first
source $flow_dir/reports.tcl
source $flow_dir/corner_reports.tcl

# ===========================================================================
# Repair on global routes
# ===========================================================================
# Slew and load limits are repaired behind the tree and on the extracted
# detailed route, not on global routes: there repair_design put BUFx2
# chains on the spine's feeds, and the incremental route led one of them
# round lane 3's pin row (58 fF, 627 ps of slew at u_lane3/in_page[11]).
# The tool's own cures of nets that neighbours may throw stay off (clock
# tree stage): with them, repair_design put 89,340 buffers into route-5.
set_signoff_parts -noise_cures 0
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells
puts "detour buffers behind the repair: [detour_buffers]"
detailed_placement
global_route -end_incremental

# After the repair a few edges with no free track at all may stay over by
# one wire, where a partition's corner takes the gcell: route-30 left one
# at lane 0's south-east corner (net of a repair buffer in the channel).
# The detailed router finds such a wire its way (its violations are
# counted below, and the ECO stage mends what it leaves); more edges stop
# the stage here.
set overflow_allowed 3
if {[file exists $out/congestion.rpt] && [file size $out/congestion.rpt] > 0} {
  set handle [open $out/congestion.rpt]
  set edges  [regexp -all -line {^violation type} [read $handle]]
  close $handle
  if {$edges > $overflow_allowed} {
    check_overflow $out/congestion.rpt
  }
  puts "global route after repair: $edges gcell edges over by one wire, left to detailed routing"
  file rename -force $out/congestion.rpt $out/congestion_after_repair.rpt
}
estimate_parasitics -global_routing

set ::env(FLOW_STAGE) groute
source $flow_dir/reports.tcl
source $flow_dir/corner_reports.tcl
write_db $out/groute.odb

# Detailed routing only where timing is nearly met: a miss beyond the gate
# goes back to the tree or the placement. The top's gate is wider than the
# partitions': its worst ends are the scan inputs of the partitions, whose
# capture clock the repair on extracted wires moves a little. Route-22 read
# -32.9 ps there on global routes, -7.6 ps on its detailed route and
# +6.7 ps after that repair; revision B's route-3 read -16.3 ps on global
# routes and +0.6 ps after that repair, and its route-4 -40.1 ps, on a
# path between the two skid buffers of the west column whose clocks the
# tree puts 107 ps apart. Revision B's route-7 read -45.5 ps there on
# global routes (scan_in[5] to lane 2, the port budget against lane 2's
# early clock pin), where its release layout had come to +24.7 ps at
# sign-off.
set route_gate 60
set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
if {$worst_setup < -$route_gate || $worst_hold < -$route_gate} {
  error [format "timing at global route: setup %.1f ps, hold %.1f ps, beyond the gate of %.1f ps" \
    $worst_setup $worst_hold $route_gate]
}

# ===========================================================================
# Detailed route and repair on extracted wires
# ===========================================================================
set_extraction_rules_file $platform/rcx_patterns.rules
detailed_route -output_drc $out/route_drc.rpt -verbose 1

# The repair on extracted wires keeps 30% of the slew limit in hand (5%
# until route-33): the router's later rounds and the ECO stage lengthen
# some nets again, and route-33 left four pins under lane 0's pin row at
# 153 to 156 ps in sign-off, which route-34 at 30% brought under the
# limit. On sign-off's own parasitics of top B's release layout the flow's
# timer read the same slew as sign-off (within 0.5 ps) on 24 of the 27
# pins over the limit; the other three were on test-mode nets (clock tree
# stage).
set routed_slew_margin 30

# The repair on extracted wires takes no BUFx2. The router leads the south
# band's nets under the partitions' pin rows round their escapes, at two to
# three times their placed length, and in route-29 every one of the 26 pins
# left over the slew limit after this repair was a BUFx2's net of 85 to
# 105 um. Barred from the tree stage on (route-30 and route-31), the cell
# changed the repairs on global routes, which left the south band at 154%
# of what detailed routing can fill and 121,994 violations.
set_dont_use {BUFx2_ASAP7_75t_*}
unset_dont_use $hold_cells
repair_routed_timing \
  -setup_margin $routed_setup_margin \
  -hold_margin  $hold_margin \
  -extract_args [list -ext_model_file $platform/rcx_patterns.rules] \
  -hold_args    [list -max_buffer_percent $hold_buffer_percent] \
  -design_args  [list -slew_margin $routed_slew_margin] \
  -route_args   [list -output_drc $out/route_drc.rpt]
set_dont_use $hold_cells

# ===========================================================================
# Reports and results
# ===========================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::env(FLOW_STAGE) route
puts "nets that go round a partition: [detour_count]"
source $flow_dir/reports.tcl
source $flow_dir/corner_reports.tcl
detailed_route -check_only -output_drc $out/route_check.rpt
set handle [open $out/route_check.rpt]
puts "router violations: [regexp -all -line {^violation type} [read $handle]]"
close $handle
write_db  $out/route.odb
write_def $out/route.def

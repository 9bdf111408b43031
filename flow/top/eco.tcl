# ---------------------------------------------------------------------------
# eco.tcl
# Top routing ECO: router markers and timing on the routed layout
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. settings.tcl]
source $flow_dir/read.tcl

# The repair takes no BUFx2 (routing stage).
set_dont_use {BUFx2_ASAP7_75t_*}
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
set out $::env(FLOW_OUT)
unset_case_analysis [get_ports scan_en]
# Test mode is left free as well (routing stage).
unset_case_analysis [get_ports test_mode]
set_extraction_rules_file $platform/rcx_patterns.rules
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]
set_signoff_parts -noise_cures 0

# ===========================================================================
# Router markers
# ===========================================================================
# The checker's count is read from its report.
proc router_violations {report} {
  detailed_route -check_only -output_drc $report
  set handle [open $report]
  set count  [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

# The routed layout keeps its wires; only the places that the checker marks
# are routed again, with the wires around them.
set before [router_violations $out/eco_before.rpt]
puts "router violations before the ECO: $before"
if {$before > 0} {
  finish_route -verbose
  puts "router violations after mending the markers: [router_violations $out/eco_markers.rpt]"
}

# ===========================================================================
# Timing on extracted wires
# ===========================================================================
# Rerouted wires can move slack; a miss is repaired on the routed layout,
# with its own reroute of the changed nets. Here every round that gains
# anything is routed (-all_gains): the routing stage's repair ends its
# rounds where one gains too little, and in route-35 it stopped so at
# round 48 with 37 pins over the slew limit. This repair keeps 5% of the
# slew limit in hand, not the routing stage's 30%, so that it works on the
# few pins over the limit itself: with 30%, revision A's rounds in route-36
# were undone, each leaving more pins within the margin than before (13
# before, 45 and 40 after), and 10 pins stayed over 150 ps; with 5%, 2.
extract_parasitics {*}$extract_args -for_timing
proc limit_violations {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set handle [open $report]
  set count  [regexp -all -line {VIOLATED} [read $handle]]
  close $handle
  return $count
}
set worst_setup [sta::worst_slack -max]
set worst_hold  [sta::worst_slack -min]
set over_limits [limit_violations $out/eco_limits.rpt]
puts [format "after the markers: setup %.1f ps, hold %.1f ps, %d pins over their limits" $worst_setup $worst_hold $over_limits]
if {$worst_setup < 0 || $worst_hold < 0 || $over_limits > 0} {
  unset_dont_use $hold_cells
  repair_routed_timing \
    -setup_margin $routed_setup_margin \
    -hold_margin  $hold_margin \
    -extract_args $extract_args \
    -hold_args    [list -max_buffer_percent $hold_buffer_percent] \
    -design_args  [list -slew_margin 5] \
    -route_args   [list -output_drc $out/eco_route.rpt] \
    -all_gains
  set_dont_use $hold_cells
}

# ===========================================================================
# Nets still over the slew limit
# ===========================================================================
# The repair above buffers by placed Steiner trees and leaves the nets whose
# routes go round under the partitions' pin rows: each gets a buffer beside
# its driver (slew_eco.tcl), in rounds that are kept only where they route
# clean and lose no timing. Top A route-38 kept one net over the limit
# (load_slew39179/A, 182 ps) and B route-10 two (162 ps); this step took both
# to none on their routed layouts, with one buffer in A and three in B.
extract_parasitics {*}$extract_args -for_timing
source $flow_dir/top/slew_eco.tcl
foreach round [slew_eco_buffers $out] {
  puts "slew ECO: [dict get $round nets] -> [dict get $round kept]"
}

# ===========================================================================
# Reports and results
# ===========================================================================
extract_parasitics {*}$extract_args -for_timing
set ::env(FLOW_STAGE) eco
source $flow_dir/reports.tcl
source $flow_dir/corner_reports.tcl
puts "router violations: [router_violations $out/eco_check.rpt]"
puts "pins over their limits: [limit_violations $out/eco_limits.rpt]"
write_db  $out/eco.odb
write_def $out/eco.def

# ---------------------------------------------------------------------------
# reports.tcl
# Slack, paths, area and cell counts of a stage
# ---------------------------------------------------------------------------

set stage  $::env(FLOW_STAGE)
set report [file join $out ${stage}_summary.txt]

# worst setup slack of each clock, slow corner
set lines {}
foreach clock [get_clocks *] {
  set name  [get_name $clock]
  set paths [find_timing_paths -path_delay max -group_path_count 1 -path_group $name]
  set slack [expr {[llength $paths] > 0 ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
  lappend lines [format "setup_slack_%-10s %s" $name $slack]
}
lappend lines [format "setup_wns          %.1f" [sta::worst_slack -max]]
lappend lines [format "setup_tns          %.1f" [sta::total_negative_slack -max]]
lappend lines [format "hold_wns           %.1f" [sta::worst_slack -min]]

# cells without fill, taps and macros, and utilization over the core
set block       [ord::get_db_block]
set scale       [expr {double([$block getDbUnitsPerMicron])}]
set cell_count  0
set cell_area   0.0
set tap_area    0.0
set macro_area  0.0
set flavour_count [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / $scale / $scale}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![$master isFiller]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavour_count $flavour
    }
  }
}
set core      [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $scale / $scale}]
lappend lines [format "cells              %d" $cell_count]
lappend lines [format "cell_area_um2      %.1f" $cell_area]
lappend lines [format "tap_area_um2       %.1f" $tap_area]
lappend lines [format "macro_area_um2     %.1f" $macro_area]
lappend lines [format "core_area_um2      %.1f" $core_area]
lappend lines [format "utilization_pct    %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
lappend lines [format "slvt_pct           %.2f" [expr {$cell_count ? 100.0 * [dict get $flavour_count SL] / $cell_count : 0}]]
lappend lines [format "die_um             %.3f x %.3f" [expr {[[$block getDieArea] dx] / $scale}] [expr {[[$block getDieArea] dy] / $scale}]]

set handle [open $report w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout input_pins} -digits 1 > [file join $out ${stage}_setup_paths.rpt]
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 \
  > [file join $out ${stage}_hold_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $out ${stage}_design_rules.rpt]
report_cell_usage > [file join $out ${stage}_cell_usage.rpt]

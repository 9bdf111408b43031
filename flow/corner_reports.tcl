# ---------------------------------------------------------------------------
# corner_reports.tcl
# Worst slack of each corner, appended to the stage summary
# ---------------------------------------------------------------------------

set lines {}
foreach scene [sta::scenes] {
  set name [$scene name]
  foreach {side label} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -scenes $name -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] > 0 ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
    lappend lines [format "%-18s %s" ${label}_wns_$name $slack]
  }
  report_checks -path_delay min -scenes $name -group_path_count 3 -format full_clock_expanded -digits 1 \
    > [file join $out ${stage}_hold_paths_$name.rpt]
}
set handle [open [file join $out ${stage}_summary.txt] a]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

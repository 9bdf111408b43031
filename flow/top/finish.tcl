# ---------------------------------------------------------------------------
# finish.tcl
# Top finishing stage: fill, checks, final database, merged GDS
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. settings.tcl]
source $flow_dir/read.tcl
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
set out   $::env(FLOW_OUT)
set block [ord::get_db_block]

# ===========================================================================
# Fill and supplies
# ===========================================================================
# Plain filler cells only: decap cells added after routing can break
# spacing to the wires over them.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ===========================================================================
# Checks
# ===========================================================================
# The kit's technology LEF has no antenna rules, so the check finds nothing
# to repair; it runs so that a changed LEF would show.
check_antennas
detailed_route -check_only -output_drc $out/finish_drc.rpt
set handle     [open $out/finish_drc.rpt]
set violations [regexp -all -line {^violation type} [read $handle]]
close $handle
# Router violations do not stop the stage: the flow gate judges their count
# in the summary against the open items of sign-off.
puts "router violations: $violations"

source $flow_dir/port_cells.tcl
set bare [lmap bterm [unbuffered_ports $block [dict get $clock_ports $level]] {$bterm getName}]
puts "ports that meet logic: [llength $bare]"
if {[llength $bare] > 0} {
  error "ports meet logic with no buffer between: [lrange $bare 0 9]"
}

# ===========================================================================
# Nets named after ports that they do not carry
# ===========================================================================
# Synthesis gave the tie-low net of scan_out[10] to the acknowledgment
# register file's unused data bit as well. The scan stitch moved the port to
# the chain's last register and left the tie net its port's name, so the
# written netlist joined the two: sign-off read two drivers on scan_out[10]
# and a crossing into u_egress.u_ack_regfile (top run 1 of revision A).
set renamed 0
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "former_port_net_[$net getId]"
    incr renamed
  }
}
puts "nets renamed off a port's name: $renamed"

# ===========================================================================
# Timing on extracted wires
# ===========================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::env(FLOW_STAGE) finish
# test mode free, so that the limits report covers its nets (routing stage)
unset_case_analysis [get_ports test_mode]
source $flow_dir/reports.tcl
source $flow_dir/corner_reports.tcl
source $flow_dir/gate_figures.tcl
write_gate_figures $block $::env(FLOW_SDC) $out finish $violations

# ===========================================================================
# Results
# ===========================================================================
# The partitions' own GDS files give their layouts, so the top's GDS holds
# the whole design. The kit ships no layout for the fakeram and fakeregfile
# macros: they stay empty cells, which sign-off reads as black boxes by
# their LEF.
set partition_gds {}
foreach kind {lane tracker} {
  set gds [file join $build $kind rev_$rev final.gds]
  if {![file exists $gds]} {
    error "no final GDS of the $kind partition: $gds"
  }
  lappend partition_gds $gds
}
write_db      $out/final.odb
write_def     $out/final.def
write_verilog $out/final.v
write_gds -tech $platform/KLayout/asap7.lyt -cells [concat $cell_gds $partition_gds] \
  -allow_empty $gds_allow_empty $out/final.gds

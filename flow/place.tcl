# ---------------------------------------------------------------------------
# place.tcl
# Placement stage: scan stitch, timing-driven placement, repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/read.tcl
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]

# ===========================================================================
# First placement and scan chains
# ===========================================================================
# Synthesis buffers go before placement, which builds its own. Chains are
# stitched by location, so a first placement without timing gives the
# order; the second placement then sees the chain wires.
remove_buffers
global_placement -density $place_density {*}$place_options
source $flow_dir/scan_stitch.tcl

# ===========================================================================
# Timing-driven placement and repair
# ===========================================================================
global_placement -density $place_density -timing_driven -incremental {*}$place_options
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# The top's core reset reaches every band and column, and the tree that
# repair_design builds for it follows slew alone (17 buffers, 470 ps, to the
# east column). Setup repair rebuilds it by timing; the partitions need none.
if {$level eq "top"} {
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
}
check_placement -verbose

# ===========================================================================
# Reports and results
# ===========================================================================
estimate_parasitics -placement
set out $::env(FLOW_OUT)
source $flow_dir/reports.tcl
write_db  $out/place.odb
write_def $out/place.def
write_verilog $out/place.v

# ---------------------------------------------------------------------------
# place.tcl
# Top placement stage: scan stitch and order, placement, repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. settings.tcl]
source $flow_dir/read.tcl
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]

# ===========================================================================
# First placement and scan chains
# ===========================================================================
# Synthesis buffers go before placement, which builds its own. Chains are
# stitched by location, then each top chain is ordered out from its pins and
# back; the second placement sees the chain wires.
remove_buffers
global_placement -density $place_density
source $flow_dir/scan_stitch.tcl
set scan_order_by_leaf 0
source $flow_dir/top/scan_order.tcl

# ===========================================================================
# Timing-driven placement and repair
# ===========================================================================
global_placement -density $place_density -timing_driven -incremental
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement

# The core reset reaches every band and column, and the tree that
# repair_design builds for it follows slew alone; setup repair rebuilds it
# by timing until the clock tree stage plans it.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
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

# ---------------------------------------------------------------------------
# floorplan.tcl
# Floorplan stage: outline, pins, macros, taps, grid, scan
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/plan.tcl
source $flow_dir/read.tcl

# outline, tracks, macros and pins of the level
source $flow_dir/$level/outline.tcl
source $flow_dir/tracks.tcl
source $flow_dir/$level/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/$level/pins.tcl
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]

# ===========================================================================
# Taps and power
# ===========================================================================
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 2.0 -halo_width_y 2.0
if {$level eq "top"} {
  source $flow_dir/top/power.tcl
} else {
  source $flow_dir/partition_power.tcl
}

# ===========================================================================
# Scan flops
# ===========================================================================
source $flow_dir/scan_swap.tcl

# ===========================================================================
# Results
# ===========================================================================
set out $::env(FLOW_OUT)
file mkdir $out
report_design_area
write_db  $out/floorplan.odb
write_def $out/floorplan.def

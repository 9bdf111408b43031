# ---------------------------------------------------------------------------
# views.tcl
# Partition abstract, timing view, netlist and parasitics, one corner
# ---------------------------------------------------------------------------

# The views are written without the ports' driving cells, whose delay the
# timing model would otherwise count into every arc. Each corner has a
# session of its own: with several loaded, every view would take the slow
# corner's clock to output.
set ::env(SDC_VIEWS) 1
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/read.tcl

set out $::env(FLOW_OUT)
file mkdir $out

# routed wires where the layout has them
if {[info exists ::env(FLOW_TREE_BUILT)] && $::env(FLOW_TREE_BUILT)} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
  write_verilog $out/$top.v
  # the kit has one set of wire rules, so one file serves every corner
  if {[info exists ::env(FLOW_TREE_BUILT)] && $::env(FLOW_TREE_BUILT)} {
    write_spef $out/$top.spef
  }
}
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

# ---------------------------------------------------------------------------
# views.tcl
# Partition abstract and timing view, one corner
# ---------------------------------------------------------------------------

# The views are written without the ports' driving cells, whose delay the
# timing model would otherwise count into every arc.
set ::env(SDC_VIEWS) 1
source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/read.tcl

estimate_parasitics -placement
set out $::env(FLOW_OUT)
file mkdir $out
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
write_timing_model -library_name ${top}_$corner $out/${top}_$corner.lib

# ---------------------------------------------------------------------------
# synth.tcl
# Synthesis of one level to a flat gate netlist
# ---------------------------------------------------------------------------

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set sdc_file   $::env(SYNTH_SDC)
set_thread_count $::env(SYNTH_THREADS)

# ===========================================================================
# Libraries
# ===========================================================================
# Standard cells come first, since the first file sets the time unit (ps).
foreach lib $::env(SYNTH_CELL_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_TECH_LEF)
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_dont_use $::env(SYNTH_DONT_USE)

# ===========================================================================
# Sources
# ===========================================================================
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
foreach {name value} $::env(SYNTH_PARAMETERS) {
  lappend rtl_options -parameter $name=$value
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)

# ===========================================================================
# Settings
# ===========================================================================
# Registers stay one for one with the source, in the polarity that the source
# stores, so that the RTL check and the equivalence check pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# ===========================================================================
# Constraints and build
# ===========================================================================
set ::sdc_mode func
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc_file

# instantiated clock gates and macros stay as placed in the source
set kept [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $kept] > 0} {
  set_dont_touch $kept
}

synthesize -effort high -stages $out_dir/stages

# ===========================================================================
# Results
# ===========================================================================
write_netlist $out_dir/$top.v
report_results                  > $out_dir/results.rpt
report_cell_usage -flat         > $out_dir/cell_usage.rpt
report_design_area              > $out_dir/area.rpt
report_checks -path_count 20    > $out_dir/paths.rpt

# ---------------------------------------------------------------------------
# settings.tcl
# Kit, libraries and layout settings of every level
# ---------------------------------------------------------------------------

set level     $::env(FLOW_LEVEL)
set rev       $::env(FLOW_REV)
set flow_dir  [file dirname [file normalize [info script]]]
set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set lef_dir   $platform/lef
set_thread_count $::env(FLOW_THREADS)

# ===========================================================================
# Libraries
# ===========================================================================
# LVT is the main flavour. RVT is read for the drivers that the constraints
# name; SLVT is read so that repair can use it within the 25% limit.
set corner      [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set flavours    {LVT RVT SLVT}
set tech_lef    $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs   [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                      $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                      $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

set cell_libs {}
foreach flavour $flavours {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}

# macros of each level
set level_macros [dict create \
  lane    {fakeram_256x128} \
  tracker {fakeram7_64x28 fakeram7_256x32} \
  top     {fakeregfile_64x64}]
set macro_lefs {}
set macro_libs {}
foreach macro [dict get $level_macros $level] {
  lappend macro_lefs $lef_dir/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# Cells that no step may choose. The kit's small xp cells crowd the pins,
# DFFHQx4 and the asynchronous and negative-edge flops have no scan twin, and
# scan flops and clock gates come only from the scan swap and the source.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL* *_ASAP7_75t_R}
set slvt_cells     {*_ASAP7_75t_SL}
set allow_slvt     1

# ===========================================================================
# Rows, tracks and layers
# ===========================================================================
set site          asap7sc7p5t
set row_height    0.270
set site_width    0.054
set tap_cell      TAPCELL_ASAP7_75t_L
set tap_distance  25
set tie_high      TIEHIx1_ASAP7_75t_L
set tie_low       TIELOx1_ASAP7_75t_L

set signal_layers [dict create lane M2-M6 tracker M2-M6 top M2-M7]
set clock_layers  [dict create lane M4-M6 tracker M4-M6 top M4-M7]

# ===========================================================================
# Placement
# ===========================================================================
set place_density  0.62
set scan_swap_map  [dict create \
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L]

# Synchronizer first stages stay plain flops, out of every chain. The
# database escapes the brackets of bit names.
set scan_exclude   {(^|\.)(meta|settled)(\\?\[[0-9]+\\?\])?\$}

# chains of each level, by clock port
set scan_chains [dict create \
  lane    {clk {0 1}} \
  tracker {clk {0 1}} \
  top     {clk_core {10 11} clk_tx {12}}]

# ===========================================================================
# Procedures
# ===========================================================================
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

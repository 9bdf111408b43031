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

proc corner_libs {kit_corner} {
  set libs {}
  foreach flavour $::flavours {
    lappend libs \
      $::lib_dir/asap7sc7p5t_AO_${flavour}_${kit_corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${flavour}_${kit_corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${flavour}_${kit_corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${kit_corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${flavour}_${kit_corner}_nldm_220123.lib
  }
  return $libs
}
set cell_libs [corner_libs $corner]

# Stages behind the clock tree time and repair the slow and the fast corner
# in one session (FLOW_CORNERS=1); each name maps to the kit's corner.
set timing_corners [dict create slow SS fast FF]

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
# The tracker's pin rows converge on the middle of its north and south
# edges; at 0.62 its middle band overflowed at global route (20 edges).
# Its page CAM (64 entries of 30 bits, the order matrix and the 64-way
# read of an ending frame's page) packs wide AND-OR logic into clusters
# that overflowed M5 by one track at a uniform density of 0.58. The
# tracker is therefore placed routability-driven, which inflates cells in
# congested bins, with 0.61 so that the inflation has room.
set place_density  [expr {$level eq "tracker" ? 0.61 : 0.62}]
set place_options  [expr {$level eq "tracker" ? {-routability_driven} : {}}]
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
# Clock tree and repair
# ===========================================================================
# Sign-off holds clock pins to 60 ps of slew at the typical corner; the slow
# corner's edges are about a third slower. Port registers must lie within
# 30 ps of the mean arrival, which bounds the tree's skew.
set clock_ports     [dict create lane clk tracker clk top {clk_core clk_tx}]
set clock_sink_slew 45
set clock_max_skew  30

# Slack kept in hand for routing and extraction (setup) and for flat timing
# at the top, which reads hold 4 to 6 ps worse than the block alone.
set setup_margin    15
set hold_margin     6

# most registers behind one clock gate; larger gates are split by location
set gate_copy_limit 256

# Macro clocks aim to lead the registers' mean arrival by this (slow
# corner, ps); see cts.tcl.
set macro_clock_advance 100
set macro_clock_buffer  BUFx4_ASAP7_75t_L

# scan enable tree: loads a buffer, and the buffers of the first and the
# upper levels
set enable_fanout       24
set enable_leaf_buffer  BUFx4_ASAP7_75t_L
set enable_trunk_buffer BUFx8_ASAP7_75t_L

# Buffer between a port and the logic behind it. The lane's in_valid goes
# through it straight to the enables of the arrival clock gate's copies,
# which the tree reaches about 110 ps ahead of the registers: a BUFx4 of the
# main flavour and the repeater behind it left -18 ps at global route.
set port_buffer         BUFx12f_ASAP7_75t_SL

# delay cells for hold repair only, and the share of cells it may add
set hold_cells          {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_buffer_percent 40

# ===========================================================================
# Routing and finishing
# ===========================================================================
# Global-route capacity cut by layer: the platform's 0.25, and 0.15 on the
# tracker's vertical layers, where the buses from its north and south pin
# rows, both at the middle of the edge, climb the middle column. At 0.25
# that column overflowed 17 edges by one or two tracks in revision A (0.62
# density), and the detailed route of that layout closed with no violation.
set route_adjustments [dict create \
  lane    {M2-M7 0.25} \
  tracker {M2 0.25 M3 0.15 M4 0.25 M5 0.15 M6 0.25} \
  top     {M2-M7 0.25}]

# Detailed routing starts only with setup and hold within this of met (ps);
# after it, repair aims this far past met on extracted wires.
set route_gate          15
set routed_setup_margin 5

set filler_cells    {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                     FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set cell_gds        [list $platform/gds/asap7sc7p5t_28_L_220121a.gds \
                          $platform/gds/asap7sc7p5t_28_R_220121a.gds \
                          $platform/gds/asap7sc7p5t_28_SL_220121a.gds]
set gds_allow_empty {fake.*}

# ===========================================================================
# Procedures
# ===========================================================================
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(ceil($value / $step - 1e-9)) * $step}]
}

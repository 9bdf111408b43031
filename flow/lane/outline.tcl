# ---------------------------------------------------------------------------
# outline.tcl
# Lane outline
# ---------------------------------------------------------------------------

set width  $lane_width
set height $partition_height
set margin 1.080
initialize_floorplan -site $site \
  -die_area  [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

# ---------------------------------------------------------------------------
# outline.tcl
# Top outline in the revision A frame
# ---------------------------------------------------------------------------

# Revision B's die is revision A's less the south strip, in the same frame.
set margin 1.080
initialize_floorplan -site $site \
  -die_area  [list 0 $die_y0 $die_width $die_y1] \
  -core_area [list $margin [expr {$die_y0 + $margin}] [expr {$die_width - $margin}] [expr {$die_y1 - $margin}]]

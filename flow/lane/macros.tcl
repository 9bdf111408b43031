# ---------------------------------------------------------------------------
# macros.tcl
# Lane ring macro placement
# ---------------------------------------------------------------------------

set width  $lane_width
set height $partition_height
set margin 1.080

# ===========================================================================
# Ring macros
# ===========================================================================
# Four banks in one row in the lane's northern part, in two pairs whose pin
# edges face each other across a channel that holds the packer's and the
# reader's bank logic. The kit puts every pin on the macro's west edge, so
# the west bank of each pair is mirrored. The banks stand 8.64 um below the
# north edge, where the egress registers sit.
set banks [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]]
if {[llength $banks] != 4} {
  error "lane: expected 4 ring macros, found [llength $banks]"
}
set master      [[ord::get_db] findMaster fakeram_256x128]
set bank_width  [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
set bank_height [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]

set back_gap    2.592
set edge_gap    [expr {($width - 2 * $margin - 4 * $bank_width - $back_gap) / 2.0}]
set pair_gap    [expr {min(20.0, $edge_gap - 2.0)}]
set side_gap    [expr {$edge_gap - $pair_gap}]
set bank_y      [expr {floor(($height - $margin - 8.640 - $bank_height) / $grid_y) * $grid_y}]
set x0          [expr {$margin + $side_gap}]
set bank_x [list \
  $x0 \
  [expr {$x0 + $bank_width + $pair_gap}] \
  [expr {$x0 + 2 * $bank_width + $pair_gap + $back_gap}] \
  [expr {$x0 + 3 * $bank_width + 2 * $pair_gap + $back_gap}]]
set bank_orient {MY R0 MY R0}

foreach name $banks x $bank_x orient $bank_orient {
  set x [expr {round($x / 0.432) * 0.432}]
  place_macro -macro_name $name -location [list $x $bank_y] -orientation $orient
}

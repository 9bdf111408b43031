# ---------------------------------------------------------------------------
# macros.tcl
# Lane ring macro placement
# ---------------------------------------------------------------------------

set width  $lane_width
set height $partition_height
set margin 1.080
set block  [ord::get_db_block]
set scale  [expr {double([$block getDbUnitsPerMicron])}]

set banks [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]]
if {[llength $banks] != 4} {
  error "lane: expected 4 ring macros, found [llength $banks]"
}
set master      [[ord::get_db] findMaster fakeram_256x128]
set bank_width  [expr {[$master getWidth] / $scale}]
set bank_height [expr {[$master getHeight] / $scale}]

# Macro pins on M4 land on the top's M4 tracks when the macro's y in the
# top's frame is a multiple of 2.16 um (rows and M4 pitch).
proc on_macro_grid {y} {
  set step 2.160
  return [expr {floor(($y + $::frame_y) / $step + 1e-9) * $step - $::frame_y}]
}

# The four banks stand in two pairs, one above the other, in the lane's
# northern part, flush with the west and east core edges. The kit puts every
# pin on a macro's west edge, so the west bank of each pair is mirrored and
# both pin edges face the channel between them, where the packer's row
# writes and the reader's row reads run. The ingress FIFO, compare and
# compactor take the rows south of the banks; the egress registers take the
# 8.64 um under the north edge.
set north_y [on_macro_grid [expr {$height - $margin - 8.640 - $bank_height}]]
set south_y [on_macro_grid [expr {$north_y - $bank_height - 2.160}]]
set west_x  $margin
set east_x  [expr {floor(($width - $margin - $bank_width) / $site_width + 1e-9) * $site_width}]

foreach name $banks x [list $west_x $east_x $west_x $east_x] y [list $north_y $north_y $south_y $south_y] \
        orient {MY R0 MY R0} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

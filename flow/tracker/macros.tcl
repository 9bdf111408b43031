# ---------------------------------------------------------------------------
# macros.tcl
# Tracker record and scoreboard macro placement
# ---------------------------------------------------------------------------

set width  $tracker_width
set height $partition_height
set margin 1.080
set block  [ord::get_db_block]
set scale  [expr {double([$block getDbUnitsPerMicron])}]

proc macros_of {master_name} {
  return [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master_name ? [$inst getName] : [continue]}
  }]]
}

set records    [macros_of fakeram7_64x28]
set scoreboard [macros_of fakeram7_256x32]
if {[llength $records] != 2 || [llength $scoreboard] != 1} {
  error "tracker: expected 2 record macros and 1 scoreboard, found [llength $records] and [llength $scoreboard]"
}
set record_master     [[ord::get_db] findMaster fakeram7_64x28]
set record_height     [expr {[$record_master getHeight] / $scale}]
set scoreboard_master [[ord::get_db] findMaster fakeram7_256x32]
set scoreboard_width  [expr {[$scoreboard_master getWidth] / $scale}]
set scoreboard_height [expr {[$scoreboard_master getHeight] / $scale}]

# The frame records serve the refault answer, whose query and answer pins
# are on the north edge: both stand at the west edge near the north end,
# mirrored so that their pin edges face the CAM and resolve logic.
set record_y [expr {floor(($height - $margin - 8.640 - $record_height) / $grid_y) * $grid_y}]
foreach name $records {
  place_macro -macro_name $name -location [list [expr {$margin + 0.432}] $record_y] -orientation MY
  set record_y [expr {$record_y - ceil(($record_height + 3.0) / $grid_y) * $grid_y}]
}

# The segment scoreboard serves the acknowledgment handler and the timeout
# scanner; it stands at the east edge in the middle, pin edge facing west.
set board_x [expr {floor(($width - $margin - 0.432 - $scoreboard_width) / 0.432) * 0.432}]
set board_y [expr {floor(($height / 2 - $scoreboard_height / 2) / $grid_y) * $grid_y}]
place_macro -macro_name [lindex $scoreboard 0] -location [list $board_x $board_y] -orientation R0

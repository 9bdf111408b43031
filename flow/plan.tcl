# ---------------------------------------------------------------------------
# plan.tcl
# Outline, partition and band sizes of both revisions
# ---------------------------------------------------------------------------

# ===========================================================================
# Revision A (um), sized from the first synthesis
# ===========================================================================
# Partition origins sit on rows, and in x on a multiple of every vertical
# track pitch (grid_x), so that their tracks line up with the top's.
set grid_x          1.728
set grid_y          0.270

set lane_width      77.760
set tracker_width   72.576
set partition_a     221.130
set channel         6.912
set west_width      24.192
set east_width      51.840
set south_a         42.120
set north_a         45.360
set band_gap        1.080

set die_width [expr {$west_width + 4 * $lane_width + $tracker_width + 6 * $channel + $east_width}]
set die_a     [expr {$south_a + $band_gap + $partition_a + $band_gap + $north_a}]
set row_a     [expr {$south_a + $band_gap}]

# monitor keep-out: a fixed die position in the north band's west part,
# west of the lane pins, so that the merge chain need not pass it
set monitor_size    30.000
set monitor_x       8.640
set monitor_y       [expr {$die_a - 4.320 - $monitor_size}]

# ===========================================================================
# Revision B: the south strip
# ===========================================================================
set strip           [expr {ceil(0.08 * $die_a / $row_height - 1e-9) * $row_height}]
set scale           [expr {($die_a - $strip) / $die_a}]

proc rows_of {value} {
  return [expr {round($value / $::row_height) * $::row_height}]
}

if {$rev eq "a"} {
  set die_y0           0.0
  set partition_height $partition_a
  set north_height     $north_a
} else {
  # The south band keeps revision A's height, since the spine's buses and
  # the lane pins' escapes fill it; the north band, with more tracks spare,
  # gives up the rest.
  set die_y0           $strip
  set partition_height [rows_of [expr {$partition_a * $scale}]]
  set north_height     [expr {$die_a - $strip - $south_a - 2 * $band_gap - $partition_height}]
}
set die_y1 $die_a

# The lane row hangs from the north band, and the south band takes what is
# left above the strip.
set row_y0 [expr {$die_y1 - $north_height - $band_gap - $partition_height}]
set row_y0 [expr {round($row_y0 / $grid_y) * $grid_y}]
set row_y1 [expr {$row_y0 + $partition_height}]
set south_height [expr {$row_y0 - $band_gap - $die_y0}]

# partitions from west to east
set partition_slots {
  u_lane0   lane
  u_lane1   lane
  u_tracker tracker
  u_lane2   lane
  u_lane3   lane
}
set partition_x [dict create]
set x [expr {$west_width + $channel}]
foreach {name kind} $partition_slots {
  dict set partition_x $name $x
  set x [expr {$x + ($kind eq "lane" ? $lane_width : $tracker_width) + $channel}]
}
set east_x0 $x

# A partition's own origin lies at (its x, row_y0) in the top's frame; its
# tracks and pin slots count from the top's origin.
set frame_y [expr {$level eq "top" ? 0.0 : $row_y0}]

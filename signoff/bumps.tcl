# ---------------------------------------------------------------------------
# bumps.tcl
# Writes the top's bump feed points for one revision
# ---------------------------------------------------------------------------
# tclsh signoff/bumps.tcl a > signoff/wbe_top.bumps_a.toml (or b)

set rev [lindex $argv 0]
if {$rev ni {a b}} {
  error "usage: tclsh signoff/bumps.tcl a|b"
}

# ===========================================================================
# Bump map, in the revision A frame (um)
# ===========================================================================
# Bumps stand on a square grid and alternate VDD and VSS in a checkerboard,
# so each rail's nearest bumps are 30.5 um apart. Each pad lands on the M9
# strap of its own net under it, VDD to the east of the strap pair.
set bump_pitch   21.6
set pad_size     12.0
set first_x      12.96
set first_y      10.8
set columns      23
set die_height   310.77
set strip        25.11

# M9 strap pairs of the top grid: VSS then VDD, 2.6 um apart, centred on
# the bump column
set strap_offset [dict create VSS -1.3 VDD 1.3]

# three feed points along the strap under each pad
set landing      {-4.0 0.0 4.0}

# ===========================================================================
# Points
# ===========================================================================
set die_bottom [expr {$rev eq "b" ? $strip : 0.0}]
set points [dict create VDD {} VSS {}]
set counts [dict create VDD 0 VSS 0]
for {set row 0} {$first_y + $row * $bump_pitch + $pad_size / 2 <= $die_height} {incr row} {
  set y [expr {$first_y + $row * $bump_pitch}]
  if {$y - $pad_size / 2 < $die_bottom} {
    continue
  }
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch + [dict get $strap_offset $net]}]
    foreach step $landing {
      dict lappend points $net [format {["M9", %.2f, %.2f]} $x [expr {$y + $step}]]
    }
    dict incr counts $net
  }
}

puts "# ---------------------------------------------------------------------------"
puts "# wbe_top.bumps_$rev.toml"
puts "# Bump feed points of revision [string toupper $rev], from bumps.tcl"
puts "# ---------------------------------------------------------------------------"
puts "# [dict get $counts VDD] VDD and [dict get $counts VSS] VSS bumps on the die"
puts "\[power.sources\]"
foreach net {VDD VSS} {
  puts "$net = \["
  puts "  [join [dict get $points $net] ",\n  "]"
  puts "\]"
}

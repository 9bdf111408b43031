# ---------------------------------------------------------------------------
# pins.tcl
# Places rows of pins on an outline edge, on track
# ---------------------------------------------------------------------------

# Pins per slot, as {layer offset width}: a slot is a whole number of each
# layer's pitch, and each offset is one of the kit's tracks in it. On the
# partitions' north and south edges the pins take every second M5 and M3
# track (seven pins in 0.288 um); on the top's edges, where room is ample,
# one pin on each of two layers a slot.
set pin_slots [dict create \
  M3M5 {slot 0.288 pins {{M5 0.012 0.024} {M3 0.045 0.018} {M5 0.108 0.024} {M3 0.117 0.018}
                         {M3 0.189 0.018} {M5 0.204 0.024} {M3 0.261 0.018}}} \
  M5M7 {slot 0.192 pins {{M5 0.012 0.024} {M7 0.080 0.032}}} \
  M4M6 {slot 0.192 pins {{M4 0.012 0.024} {M6 0.080 0.032}}}]
set pin_length 0.288

# ports of a bus, lowest bit first
proc bus_ports {pattern} {
  set ports [get_ports $pattern]
  set keyed {}
  foreach port $ports {
    set name [get_full_name $port]
    set bit 0
    regexp {\[([0-9]+)\]$} $name -> bit
    lappend keyed [list $bit $name]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# names of scalar ports, in the order given
proc port_names {names} {
  return [lmap port [get_ports $names] {get_full_name $port}]
}

# interleaves several lists bit by bit
proc interleave {args} {
  set result {}
  set length [tcl::mathfunc::max {*}[lmap list $args {llength $list}]]
  for {set i 0} {$i < $length} {incr i} {
    foreach list $args {
      if {$i < [llength $list]} {
        lappend result [lindex $list $i]
      }
    }
  }
  return $result
}

# Places names along an edge from position start (x on south and north, y on
# west and east), in slots of the given kind, and returns the next free slot.
proc place_pin_row {names edge start kind} {
  global pin_slots pin_length
  set die   [[ord::get_db_block] getDieArea]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 [expr {[$die xMin] / double($scale)}]
  set y0 [expr {[$die yMin] / double($scale)}]
  set x1 [expr {[$die xMax] / double($scale)}]
  set y1 [expr {[$die yMax] / double($scale)}]
  set slot    [dict get $pin_slots $kind slot]
  set entries [dict get $pin_slots $kind pins]
  set per     [llength $entries]

  # slots count from the top's origin, so that tracks line up at every level
  set shift    [expr {$edge in {west east} ? $::frame_y : 0.0}]
  set position [expr {ceil(($start + $shift) / $slot - 1e-9) * $slot - $shift}]
  set index 0
  foreach name $names {
    lassign [lindex $entries [expr {$index % $per}]] layer offset width
    set along [expr {$position + $offset}]
    switch $edge {
      south { set location [list $along [expr {$y0 + $pin_length / 2}]]; set size [list $width $pin_length] }
      north { set location [list $along [expr {$y1 - $pin_length / 2}]]; set size [list $width $pin_length] }
      west  { set location [list [expr {$x0 + $pin_length / 2}] $along]; set size [list $pin_length $width] }
      east  { set location [list [expr {$x1 - $pin_length / 2}] $along]; set size [list $pin_length $width] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
    if {$index % $per == 0} {
      set position [expr {$position + $slot}]
    }
  }
  if {$index % $per != 0} {
    set position [expr {$position + $slot}]
  }
  return $position
}

# width that a row of n pins takes
proc pin_row_length {count kind} {
  global pin_slots
  set per [llength [dict get $pin_slots $kind pins]]
  return [expr {ceil($count / double($per)) * [dict get $pin_slots $kind slot]}]
}

# ---------------------------------------------------------------------------
# scan_procs.tcl
# Location and strip order of scan flops
# ---------------------------------------------------------------------------

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders one chain's flops in vertical strips, away from the edge that holds
# the chain's ports in the first strip and back in the next, so that the
# chain starts and ends near its ports.
proc strip_order {flops strip_width from_north} {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set strip [expr {int($x / $strip_width)}]
    set key   [expr {($strip % 2 == 0) != $from_north ? $y : -$y}]
    lappend keyed [list $strip $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

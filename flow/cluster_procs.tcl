# ---------------------------------------------------------------------------
# cluster_procs.tcl
# Location clusters of pins and cells for buffer trees
# ---------------------------------------------------------------------------

proc item_location {item} {
  if {[string match *dbITerm* $item]} {
    lassign [$item getAvgXY] found x y
    return [list $x $y]
  }
  return [lrange [[$item findITerm A] getAvgXY] 1 2]
}

# Clusters of at most fanout items, by halving the longer side of their
# spread; with full set, each cut leaves whole clusters on either side, so
# that the clusters are as full as they can be.
proc clusters {items fanout {full 1}} {
  if {[llength $items] <= $fanout} {
    return [list $items]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach item $items {
    lassign [item_location $item] x y
    lappend keyed [list $x $y $item]
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lmap entry [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $keyed] {lindex $entry 2}]
  set count  [expr {([llength $sorted] + $fanout - 1) / $fanout}]
  set half   [expr {$full ? [llength $sorted] * ($count / 2) / $count : [llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $fanout $full] \
                 [clusters [lrange $sorted $half end] $fanout $full]]
}

# ---------------------------------------------------------------------------
# scan_enable_tree.tcl
# Buffer tree of the scan enable, built by location
# ---------------------------------------------------------------------------

# The scan enable reaches every scan flop and clock gate. Placement repair
# leaves it a deep chain of buffers; it is rebuilt here as a tree: the loads
# are cut into clusters of at most enable_fanout by halving the longer side,
# each cluster gets a buffer at its centre, and the buffers are clustered
# again until the port can drive them.

set block     [ord::get_db_block]
set db        [ord::get_db]
set port_net  [[$block findBTerm scan_en] getNet]

# ===========================================================================
# Old buffers out
# ===========================================================================
proc tree_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found $inst
      set found [concat $found [tree_buffers [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

set loads {}
foreach inst [tree_buffers $port_net] {
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
foreach iterm [$port_net getITerms] {
  lappend loads $iterm
}

# ===========================================================================
# Clusters and buffers, level by level
# ===========================================================================
proc item_location {item} {
  if {[string match *dbITerm* $item]} {
    lassign [$item getAvgXY] found x y
    return [list $x $y]
  }
  return [lrange [[$item findITerm A] getAvgXY] 1 2]
}

proc clusters {items fanout} {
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
  set half   [expr {[llength $sorted] / 2}]
  return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $fanout] [clusters [lrange $sorted $half end] $fanout]]
}

set level_items $loads
set depth 0
set tree_report {}
while {[llength $level_items] > $enable_fanout || $depth == 0} {
  set cell   [$db findMaster [expr {$depth == 0 ? $enable_leaf_buffer : $enable_trunk_buffer}]]
  set parents {}
  set index  0
  foreach cluster [clusters $level_items $enable_fanout] {
    set sum_x 0
    set sum_y 0
    foreach item $cluster {
      lassign [item_location $item] x y
      incr sum_x $x
      incr sum_y $y
    }
    set name   "scan_enable_${depth}_$index"
    set buffer [odb::dbInst_create $block $cell $name]
    set net    [odb::dbNet_create $block "${name}_net"]
    $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach item $cluster {
      set iterm [expr {[string match *dbITerm* $item] ? $item : [$item findITerm A]}]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $port_net
    lappend parents $buffer
    incr index
  }
  lappend tree_report "level $depth: [llength $parents] [$cell getName]"
  set level_items $parents
  incr depth
}
global_connect
puts "scan enable tree, from the flops up: [join $tree_report {; }]"

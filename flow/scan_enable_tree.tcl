# ---------------------------------------------------------------------------
# scan_enable_tree.tcl
# Buffer tree of the scan enable, built by location
# ---------------------------------------------------------------------------

# The scan enable reaches every scan flop and clock gate. Placement repair
# leaves it a deep chain of buffers; it is rebuilt here as a tree: the loads
# are cut into full clusters of at most enable_fanout by location, each
# cluster gets a buffer at its centre, and the buffers are clustered again
# until the port can drive them.

set block     [ord::get_db_block]
set db        [ord::get_db]
set port_net  [[$block findBTerm scan_en] getNet]

# ===========================================================================
# Old buffers out
# ===========================================================================
# Buffers and inverters behind the port, and the loads with the number of
# inversions on their way; every load must see the enable itself.
proc tree_cells {net inverted} {
  set cells {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $name]} {
      lappend cells $inst
      lassign [tree_cells [[$inst findITerm Y] getNet] [expr {$inverted ^ [regexp {INV} $name]}]] more_cells more_loads
      set cells [concat $cells $more_cells]
      set loads [concat $loads $more_loads]
    } else {
      lappend loads [list $iterm $inverted]
    }
  }
  return [list $cells $loads]
}

lassign [tree_cells $port_net 0] old_cells old_loads
set loads {}
foreach entry $old_loads {
  lassign $entry iterm inverted
  if {$inverted} {
    error "scan enable reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] inverted"
  }
  lappend loads $iterm
}
foreach inst $old_cells {
  set output_net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}
foreach iterm $loads {
  if {[$iterm getNet] ne $port_net} {
    $iterm connect $port_net
  }
}

# ===========================================================================
# Clusters and buffers, level by level
# ===========================================================================
source $flow_dir/cluster_procs.tcl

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

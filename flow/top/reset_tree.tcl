# ---------------------------------------------------------------------------
# reset_tree.tcl
# Buffer trees of the top's synchronized resets
# ---------------------------------------------------------------------------

# Each domain's synchronized reset reaches registers in every band and
# column. Repair builds its nets for slew alone, as chains (17 buffers to
# the east column). Here each wide net behind a reset synchronizer gets a
# tree by location: loads in clusters of reset_leaf_fanout with a buffer at
# each centre, those buffers clustered again by reset_trunk_fanout, up to the
# driver. Repair then buffers the long trunk wires and sizes the cells.

set reset_sources      {u_core_reset_sync.reset_q u_core_reset_sync.early_q u_tx_reset_sync.reset_q u_tx_reset_sync.early_q}
set reset_wide_net     24
set reset_search_depth 3
set reset_leaf_fanout  16
set reset_trunk_fanout 6
set reset_leaf_buffer  BUFx4_ASAP7_75t_L
set reset_trunk_buffer BUFx12f_ASAP7_75t_L

source $flow_dir/cluster_procs.tcl
set block [ord::get_db_block]
set db    [ord::get_db]

# ===========================================================================
# Procedures
# ===========================================================================
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# loads of a net, through the buffers hanging on it
proc reset_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        set loads [concat $loads [reset_loads $output_net]]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc reset_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend found $inst
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        set found [concat $found [reset_buffers $output_net]]
      }
    }
  }
  return $found
}

# wide nets in the fan-out of a register, through single-output gates
proc wide_reset_nets {net depth} {
  set found {}
  set loads [reset_loads $net]
  if {[llength $loads] >= $::reset_wide_net} {
    lappend found $net
  }
  if {$depth == 0} {
    return $found
  }
  foreach iterm $loads {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} {
      continue
    }
    set output [$inst findITerm Y]
    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
      set found [concat $found [wide_reset_nets [$output getNet] [expr {$depth - 1}]]]
    }
  }
  return [lsort -unique $found]
}

# ===========================================================================
# Trees
# ===========================================================================
set tree_nets {}
foreach source $reset_sources {
  set flop ""
  foreach inst [$block getInsts] {
    if {[string match "$source*" [string map {\\ {}} [$inst getName]]]} {
      set flop $inst
      break
    }
  }
  if {$flop eq ""} {
    error "reset tree: no register $source"
  }
  set output [$flop findITerm QN]
  if {$output eq "NULL"} {
    set output [$flop findITerm Q]
  }
  foreach net [wide_reset_nets [$output getNet] $reset_search_depth] {
    if {[lsearch -exact $tree_nets $net] < 0} {
      lappend tree_nets $net
    }
  }
}

set tree_report {}
set tree_index  0
foreach net $tree_nets {
  set name [$net getName]

  # old buffers out, their loads back on the net
  set loads [reset_loads $net]
  foreach inst [reset_buffers $net] {
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output_net ne "NULL"} {
      odb::dbNet_destroy $output_net
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }

  # clusters and buffers, level by level, up to the driver
  set level_items $loads
  set depth  0
  set levels {}
  while {[llength $level_items] > $reset_trunk_fanout || $depth == 0} {
    set fanout [expr {$depth == 0 ? $reset_leaf_fanout : $reset_trunk_fanout}]
    set cell   [$db findMaster [expr {$depth == 0 ? $reset_leaf_buffer : $reset_trunk_buffer}]]
    set parents {}
    set index   0
    foreach cluster [clusters $level_items $fanout] {
      set sum_x 0
      set sum_y 0
      foreach item $cluster {
        lassign [item_location $item] x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer_name "reset_tree_${tree_index}_${depth}_$index"
      set buffer [odb::dbInst_create $block $cell $buffer_name]
      set branch [odb::dbNet_create $block "${buffer_name}_net"]
      $buffer setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $branch
      foreach item $cluster {
        set iterm [expr {[string match *dbITerm* $item] ? $item : [$item findITerm A]}]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm A] connect $net
      lappend parents $buffer
      incr index
    }
    lappend levels [llength $parents]
    set level_items $parents
    incr depth
  }
  lappend tree_report [format "%-12s %5d loads, buffers by level from the loads: %s" $name [llength $loads] [join $levels { }]]
  incr tree_index
}
global_connect
puts "reset trees:"
foreach line $tree_report {
  puts "  $line"
}

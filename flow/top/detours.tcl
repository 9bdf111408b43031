# ---------------------------------------------------------------------------
# detours.tcl
# Buffers on nets that have to go round a partition
# ---------------------------------------------------------------------------

# A partition blocks M1 to M6 and the top's M7 runs north to south, so no
# top net crosses a partition from west to east. Placement and the repairs
# count a net's wire as the straight way between its pins; where a
# partition stands between a driver and a load that both lie within its
# height, the route goes round the partition's nearer end, up to twice that
# height longer. In route-33 the test-mode net from a BUFx3 in the west
# column to a reset gate in the channel east of lane 0 was placed at 88 um
# and routed at 237 um through the north band: 185 ps of slew at the slow
# corner (limit 150 ps), where the flow's repair had read 120 ps.
#
# detour_buffers: every such load (pins of the partitions themselves
# excepted) gets a buffer on the way round, at the middle of the detour
# path, just outside the partition's end; the loads of one net that go
# round the same partition on the same side share it. The repairs that
# follow size the new cells. Returns the number of buffers.

set detour_buffer_cell BUFx4f_ASAP7_75t_L
set detour_least_extra 20.0
set detour_edge_gap    1.0

proc detour_partitions {block} {
  set parts {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_(lane[0-9]+|tracker)$} [$inst getName]]} {
      set box [$inst getBBox]
      lappend parts [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $parts
}

proc detour_pin_xy {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Detours of one net: a list of {partition side loads} groups
proc net_detours {net parts least_extra} {
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {![[[$iterm getInst] getMaster] isBlock]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] isBlock] || [llength [$net getBTerms]] > 0} {
    return {}
  }
  lassign [detour_pin_xy $driver] dx dy
  set groups [dict create]
  foreach iterm $loads {
    lassign [detour_pin_xy $iterm] lx ly
    set x1 [expr {min($dx, $lx)}]
    set x2 [expr {max($dx, $lx)}]
    foreach part $parts {
      lassign $part name px0 py0 px1 py1
      if {$px0 >= $x1 && $px1 <= $x2 && $dy > $py0 && $dy < $py1 && $ly > $py0 && $ly < $py1} {
        set north [expr {2 * ($py1 - max($dy, $ly))}]
        set south [expr {2 * (min($dy, $ly) - $py0)}]
        set side  [expr {$north <= $south ? "north" : "south"}]
        if {min($north, $south) >= $least_extra * 1000} {
          dict lappend groups [list $name $side] $iterm
        }
        break
      }
    }
  }
  set result {}
  dict for {key members} $groups {
    lappend result [list {*}$key $members $dx $dy]
  }
  return $result
}

proc detour_buffers {} {
  set block [ord::get_db_block]
  set parts [detour_partitions $block]
  set count 0
  set nets  {}
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  foreach net $nets {
    foreach detour [net_detours $net $parts $::detour_least_extra] {
      lassign $detour name side members dx dy
      set part [lsearch -inline -index 0 $parts $name]
      lassign $part - px0 py0 px1 py1
      set gap [expr {round($::detour_edge_gap * 1000)}]
      set edge [expr {$side eq "north" ? $py1 + $gap : $py0 - $gap}]
      # the members' centre stands for the far end
      set sum_x 0
      set sum_y 0
      foreach iterm $members {
        lassign [detour_pin_xy $iterm] lx ly
        incr sum_x $lx
        incr sum_y $ly
      }
      set lx [expr {$sum_x / [llength $members]}]
      set ly [expr {$sum_y / [llength $members]}]
      # half-way along driver -> partition end -> across -> down to the loads
      set legs [list [expr {abs($edge - $dy)}] [expr {abs($lx - $dx)}] [expr {abs($edge - $ly)}]]
      set half [expr {([lindex $legs 0] + [lindex $legs 1] + [lindex $legs 2]) / 2.0}]
      if {$half <= [lindex $legs 0]} {
        set bx $dx
        set by [expr {$dy + ($edge > $dy ? 1 : -1) * $half}]
      } elseif {$half <= [lindex $legs 0] + [lindex $legs 1]} {
        set bx [expr {$dx + ($lx > $dx ? 1 : -1) * ($half - [lindex $legs 0])}]
        set by $edge
      } else {
        set bx $lx
        set by [expr {$edge + ($ly > $edge ? 1 : -1) * ($half - [lindex $legs 0] - [lindex $legs 1])}]
      }
      set pins {}
      foreach iterm $members {
        lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
      set buffer [insert_buffer -buffer_cell $::detour_buffer_cell -load_pins $pins \
        -location [list [expr {$bx / 1000.0}] [expr {$by / 1000.0}]] \
        -buffer_name detour_buffer -net_name detour_net]
      puts [format "detour buffer on %s: %d load(s) round %s by its %s end, at %.1f %.1f um" \
        [$net getName] [llength $members] $name $side [expr {$bx / 1000.0}] [expr {$by / 1000.0}]]
      incr count
    }
  }
  return $count
}

# Nets left with a detour, for the stage's report
proc detour_count {} {
  set block [ord::get_db_block]
  set parts [detour_partitions $block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [llength [net_detours $net $parts $::detour_least_extra]] > 0} {
      incr count
    }
  }
  return $count
}

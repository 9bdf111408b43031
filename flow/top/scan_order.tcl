# ---------------------------------------------------------------------------
# scan_order.tcl
# Orders the top's scan chains out from their ports and back
# ---------------------------------------------------------------------------

# Each top chain has its scan_in and scan_out pins side by side on one edge.
# The chain's registers are split across that edge's direction at the pins:
# the first part is taken in strips leading away from the edge, the
# second in strips leading back, so the chain starts and ends at its pins.
# At the clock tree stage (scan_order_by_leaf 1) whole leaf clusters follow
# one another in that order, so the chain leaves each leaf once.

set block [ord::get_db_block]

# ===========================================================================
# Procedures
# ===========================================================================
proc port_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x   [expr {([$box xMin] + [$box xMax]) / 2}]
  set y   [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set side  ""
  set least ""
  foreach {name distance} $distances {
    if {$least eq "" || $distance < $least} {
      set side  $name
      set least $distance
    }
  }
  return $side
}

# distance from the port's edge and position along it
proc edge_coordinates {side x y} {
  set die [[ord::get_db_block] getDieArea]
  switch $side {
    west    { return [list [expr {$x - [$die xMin]}] $y] }
    east    { return [list [expr {[$die xMax] - $x}] $y] }
    south   { return [list [expr {$y - [$die yMin]}] $x] }
    default { return [list [expr {[$die yMax] - $y}] $x] }
  }
}

# The split lies at the pins, within the middle half of the registers, so
# that each half keeps at least a quarter of the chain.
proc split_at {values port} {
  set sorted [lsort -integer $values]
  set low    [lindex $sorted [expr {[llength $sorted] / 4}]]
  set high   [lindex $sorted [expr {3 * [llength $sorted] / 4}]]
  return [expr {min(max($port, $low), $high)}]
}

# Sort key of a point: half, strip (outward in the first half, back in the
# second) and the position along the edge, alternating from strip to strip.
# The strips at the edge run toward the split, where the pins are, so the
# chain starts and ends there.
proc out_and_back_key {side split strip_width x y} {
  lassign [edge_coordinates $side $x $y] away along
  set half  [expr {$along >= $split}]
  set strip [expr {int($away / $strip_width)}]
  set step  [expr {$strip % 2 == 0 ? -$along : $along}]
  if {$half} {
    set strip [expr {100000 - $strip}]
  }
  return [format "%d %06d %012d" $half $strip [expr {$step + 100000000000}]]
}

proc order_items {items side split strip_width} {
  set keyed {}
  foreach item $items {
    lassign $item x y payload
    lappend keyed [list [out_and_back_key $side $split $strip_width $x $y] $payload]
  }
  return [lmap entry [lsort -index 0 $keyed] {lindex $entry 1}]
}

# registers of a chain in order, and the buffers on its shift path
proc top_chain_members {block bit} {
  set members   {}
  set repeaters {}
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  while {1} {
    set next    ""
    set pending [list $net]
    while {$next eq "" && [llength $pending] > 0} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          set next $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend repeaters $inst
          lappend pending [[$inst findITerm Y] getNet]
        }
      }
    }
    if {$next eq ""} {
      break
    }
    lappend members $next
    set net [[$next findITerm QN] getNet]
  }
  return [list $members $repeaters]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ===========================================================================
# Reorder every chain of the top
# ===========================================================================
set strip_width [um 8.0]
set order_report {}
foreach {port chain_bits} [dict get $scan_chains $level] {
  foreach bit $chain_bits {
    lassign [top_chain_members $block $bit] members repeaters
    set in_term  [$block findBTerm "scan_in\[$bit\]"]
    set out_term [$block findBTerm "scan_out\[$bit\]"]
    set side     [port_side $in_term]

    set alongs {}
    foreach inst $members {
      lassign [inst_centre $inst] x y
      lappend alongs [lindex [edge_coordinates $side $x $y] 1]
    }
    lassign [lrange [$in_term getFirstPinLocation] 1 2] port_x port_y
    set split [split_at $alongs [lindex [edge_coordinates $side $port_x $port_y] 1]]

    if {$scan_order_by_leaf} {
      set clusters [dict create]
      foreach inst $members {
        dict lappend clusters [[[$inst findITerm CLK] getNet] getName] $inst
      }
      set cluster_items {}
      dict for {leaf insts} $clusters {
        set sum_x 0
        set sum_y 0
        foreach inst $insts {
          lassign [inst_centre $inst] x y
          incr sum_x $x
          incr sum_y $y
        }
        lappend cluster_items [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $leaf]
      }
      set ordered {}
      foreach leaf [order_items $cluster_items $side $split $strip_width] {
        set items [lmap inst [dict get $clusters $leaf] {concat [inst_centre $inst] $inst}]
        set ordered [concat $ordered [order_items $items $side $split $strip_width]]
      }
    } else {
      set items   [lmap inst $members {concat [inst_centre $inst] $inst}]
      set ordered [order_items $items $side $split $strip_width]
    }

    # stitch anew: scan_in to the first, each QN to the next SI
    foreach inst $members {
      [$inst findITerm SI] disconnect
    }
    set previous_net [$in_term getNet]
    foreach inst $ordered {
      [$inst findITerm SI] connect $previous_net
      set previous_net [[$inst findITerm QN] getNet]
    }
    $out_term disconnect
    $out_term connect $previous_net

    # buffers of the old shift path left without loads
    set removed 1
    while {$removed} {
      set removed 0
      foreach inst $repeaters {
        set output_net [[$inst findITerm Y] getNet]
        if {$output_net eq "NULL" || ([llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0)} {
          odb::dbInst_destroy $inst
          if {$output_net ne "NULL"} {
            odb::dbNet_destroy $output_net
          }
          set repeaters [lsearch -all -inline -not -exact $repeaters $inst]
          set removed 1
          break
        }
      }
    }

    # distance of the first and last register from the pins
    lassign [inst_centre [lindex $ordered 0]] first_x first_y
    lassign [inst_centre [lindex $ordered end]] last_x last_y
    set scale [expr {double([$block getDbUnitsPerMicron])}]
    lappend order_report [format "chain %-3s %-5s %6d flops, first %6.1f um and last %6.1f um from the pins" \
      $bit $side [llength $ordered] \
      [expr {(abs($first_x - $port_x) + abs($first_y - $port_y)) / $scale}] \
      [expr {(abs($last_x - $port_x) + abs($last_y - $port_y)) / $scale}]]
  }
}
puts "top scan order:"
foreach line $order_report {
  puts "  $line"
}

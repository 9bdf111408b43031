# ---------------------------------------------------------------------------
# scan_reorder.tcl
# Reorders each scan chain by clock leaf after the tree
# ---------------------------------------------------------------------------

# A shift step between registers on different leaves of the tree sees their
# skew and the derates on the branches they do not share, which at the fast
# corner fails hold on most such steps. Each chain keeps its registers and
# ports; only their order changes, so that whole leaf clusters follow one
# another in the placement's strip order and the chain leaves a cluster
# once.

set block [ord::get_db_block]

# Members of a chain in order. Placement repair may have put buffers and
# inverters on the shift path; they are collected, to go once the chain is
# stitched without them.
proc chain_members {block bit} {
  set in_term [$block findBTerm "scan_in\[$bit\]"]
  set members {}
  set repeaters {}
  set net [$in_term getNet]
  while {1} {
    set next ""
    set pending [list $net]
    while {$next eq "" && [llength $pending] > 0} {
      set current [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
          set next $inst
        } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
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

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [location $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set strip_width [um 8.0]
set leaf_steps  {}
set chained     0
foreach {port chain_bits} [dict get $scan_chains $level] {
  foreach bit $chain_bits {
    lassign [chain_members $block $bit] members repeaters
    incr chained [llength $members]
    set in_term  [$block findBTerm "scan_in\[$bit\]"]
    set out_term [$block findBTerm "scan_out\[$bit\]"]
    set die        [$block getDieArea]
    set port_y     [[[lindex [$in_term getBPins] 0] getBBox] yMin]
    set from_north [expr {$port_y > ([$die yMin] + [$die yMax]) / 2}]
    set before     0
    set previous   ""
    foreach inst $members {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      if {$leaf ne $previous} {
        incr before
      }
      set previous $leaf
    }

    # clusters in strip order of their centres, registers in strip order within
    set clusters [dict create]
    foreach inst $members {
      dict lappend clusters [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set keyed {}
    dict for {leaf insts} $clusters {
      lassign [centre $insts] x y
      set strip [expr {int($x / $strip_width)}]
      set key   [expr {($strip % 2 == 0) != $from_north ? $y : -$y}]
      lappend keyed [list $strip $key $leaf]
    }
    set leaves {}
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend leaves [lindex $entry 2]
    }

    # The chain starts at the cluster nearest its scan_in pin, runs on in
    # strip order and then back through the clusters before it, so that the
    # path from the pin to the first flop stays short.
    set port_box [[lindex [$in_term getBPins] 0] getBBox]
    set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y   [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
    set nearest  0
    set best     ""
    for {set index 0} {$index < [llength $leaves]} {incr index} {
      lassign [centre [dict get $clusters [lindex $leaves $index]]] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$best eq "" || $distance < $best} {
        set best    $distance
        set nearest $index
      }
    }
    set leaves [concat [lrange $leaves $nearest end] [lreverse [lrange $leaves 0 [expr {$nearest - 1}]]]]
    set ordered {}
    foreach leaf $leaves {
      set ordered [concat $ordered [strip_order [dict get $clusters $leaf] $strip_width $from_north]]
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

    # repeaters left without loads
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
    lassign [location [lindex $ordered 0]] head_x head_y
    set head_distance [expr {(abs($head_x - $port_x) + abs($head_y - $port_y)) / [$block getDbUnitsPerMicron]}]
    lappend leaf_steps [format "chain %-3s %6d flops, leaf changes %5d before, %5d after, head %.1f um from scan_in" \
      $bit [llength $ordered] $before [dict size $clusters] $head_distance]
  }
}
# every scan flop must lie on a chain that the walk followed to its end
set scan_flops [llength [lmap inst [$block getInsts] {
  expr {[string match SDFH* [[$inst getMaster] getName]] ? $inst : [continue]}
}]]
if {$chained != $scan_flops} {
  error "scan reorder found $chained of $scan_flops scan flops on the chains"
}
puts "scan reorder:"
foreach line $leaf_steps {
  puts "  $line"
}

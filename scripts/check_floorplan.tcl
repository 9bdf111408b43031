# ---------------------------------------------------------------------------
# check_floorplan.tcl
# Holds a placed level to the floorplan and scan targets
# ---------------------------------------------------------------------------

set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/settings.tcl
source $flow_dir/plan.tcl
source $flow_dir/read.tcl

# A damage script from tests/cases may spoil the database first, to show
# that each check can fail.
if {[info exists ::env(CHECK_DAMAGE)] && $::env(CHECK_DAMAGE) ne ""} {
  source $::env(CHECK_DAMAGE)
}

set block    [ord::get_db_block]
set scale    [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc result {ok name detail} {
  global failures
  puts [format "%-4s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  return [expr {$value / $::scale}]
}

# ===========================================================================
# Utilization and flavours
# ===========================================================================
set cells 0
set slvt 0
set cell_area 0.0
set fixed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} {
    set fixed_area [expr {$fixed_area + $area}]
  } elseif {![$master isFiller]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$level ne "top"} {
  set utilization [expr {100.0 * ($cell_area + $fixed_area) / $core_area}]
  set limit [expr {$rev eq "a" ? 60.5 : 66.0}]
  result [expr {$utilization <= $limit}] utilization [format "%.2f%% (limit %.1f%%)" $utilization $limit]
}
set slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
result [expr {$slvt_pct <= 25.0}] slvt_share [format "%.2f%% of %d cells (limit 25%%)" $slvt_pct $cells]

# ===========================================================================
# Pin sides
# ===========================================================================
proc pin_edge {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distances [list \
    west  [expr {$x - [$die xMin]}] east  [expr {[$die xMax] - $x}] \
    south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
  set best ""
  set least 1e18
  foreach {edge distance} $distances {
    if {$distance < $least} {
      set least $distance
      set best $edge
    }
  }
  return $best
}

set pin_rules [dict create \
  lane    {in_* south eg_* north sc_* north fe_* north} \
  tracker {rq_* north ra_* north ru_* north pin_total* north fe_* {west east} sc_valid* {west east} sc_credit* {west east}} \
  top     {evict_* west shadow_* south clk_core south refault_* north tx_* east ack_* east}]
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "[$bterm getName]:unplaced"
    continue
  }
  foreach {pattern sides} [dict get $pin_rules $level] {
    if {[string match $pattern [$bterm getName]]} {
      incr checked
      set edge [pin_edge $bterm]
      if {$edge ni $sides} {
        lappend misplaced "[$bterm getName]:$edge"
      }
      break
    }
  }
}
result [expr {[llength $misplaced] == 0 && $checked > 0}] pin_sides \
  "$checked pins checked[expr {[llength $misplaced] ? ", wrong: [lrange $misplaced 0 5]" : ""}]"

# West, north and east pins of the top lie north of the strip.
if {$level eq "top"} {
  set in_strip {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0 || [pin_edge $bterm] eq "south"} {
      continue
    }
    set box [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getBox]
    if {[microns [$box yMin]] < $strip} {
      lappend in_strip [$bterm getName]
    }
  }
  result [expr {[llength $in_strip] == 0}] pins_north_of_strip "strip $strip um, inside: [lrange $in_strip 0 5]"
}

# ===========================================================================
# Macros: pin edges face open logic area
# ===========================================================================
# The kit's macros have their pins on the west edge; a strip 4 um wide
# beyond the pin edge must hold no other macro and lie inside the core.
set faults {}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set master_name [[$inst getMaster] getName]
  if {![string match fake* $master_name]} {
    continue
  }
  set box    [$inst getBBox]
  set orient [$inst getOrient]
  set reach  [expr {round(4.0 * $scale)}]
  if {$orient in {R0 MX}} {
    set strip_box [list [expr {[$box xMin] - $reach}] [$box yMin] [$box xMin] [$box yMax]]
  } elseif {$orient in {MY R180}} {
    set strip_box [list [$box xMax] [$box yMin] [expr {[$box xMax] + $reach}] [$box yMax]]
  } else {
    lappend faults "[$inst getName]:$orient"
    continue
  }
  lassign $strip_box sx0 sy0 sx1 sy1
  if {$sx0 < [$core xMin] || $sx1 > [$core xMax]} {
    lappend faults "[$inst getName]:faces_edge"
    continue
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox xMin] < $sx1 && [$obox xMax] > $sx0 && [$obox yMin] < $sy1 && [$obox yMax] > $sy0} {
      lappend faults "[$inst getName]:faces_[$other getName]"
    }
  }
}
result [expr {[llength $faults] == 0}] macro_pin_edges "[llength $macros] macros[expr {[llength $faults] ? ", faults: [lrange $faults 0 5]" : ""}]"

# ===========================================================================
# Top: outline, lane row, channels and monitor
# ===========================================================================
if {$level eq "top"} {
  set die    [$block getDieArea]
  set width  [microns [$die dx]]
  set height [expr {$die_a}]
  set ratio  [expr {$width / $height}]
  result [expr {$ratio >= 1.5 && $ratio <= 1.7}] outline_ratio [format "%.3f (revision A %.3f x %.3f um)" $ratio $width $height]

  # partitions west to east, with plain channels of 12 um at most
  set row {}
  foreach {name kind} $partition_slots {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      result 0 lane_row "$name missing"
      continue
    }
    lappend row [list [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]] $name]
  }
  set order [lmap entry [lsort -real -index 0 $row] {lindex $entry 2}]
  result [expr {$order eq [dict keys $partition_slots]}] lane_row_order $order
  set widest 0.0
  foreach left [lrange [lsort -real -index 0 $row] 0 end-1] right [lrange [lsort -real -index 0 $row] 1 end] {
    set widest [expr {max($widest, [lindex $right 0] - [lindex $left 1])}]
  }
  result [expr {$widest <= 12.0}] channels [format "widest %.3f um (limit 12)" $widest]

  # monitor: placement blockage and M1 to M5 obstructions, NW quarter
  set want [list [um $monitor_x] [um $monitor_y] [um [expr {$monitor_x + $monitor_size}]] [um [expr {$monitor_y + $monitor_size}]]]
  set blocked 0
  foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    if {[list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] eq $want} {
      set blocked 1
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    set b [$obstruction getBBox]
    if {[list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] eq $want} {
      lappend layers [[$b getTechLayer] getName]
    }
  }
  set layers [lsort $layers]
  result [expr {$blocked && $layers eq {M1 M2 M3 M4 M5}}] monitor_keepout "placement [expr {$blocked ? "blocked" : "open"}], routing blocked on {$layers}"
  lassign $want mx0 my0 mx1 my1
  set intruders {}
  foreach inst [$block getInsts] {
    set b [$inst getBBox]
    if {[$b xMin] < $mx1 && [$b xMax] > $mx0 && [$b yMin] < $my1 && [$b yMax] > $my0} {
      lappend intruders [$inst getName]
    }
  }
  result [expr {[llength $intruders] == 0}] monitor_clear "[llength $intruders] cells inside[expr {[llength $intruders] ? ": [lrange $intruders 0 3]" : ""}]"
  set centre_x [expr {$monitor_x + $monitor_size / 2}]
  set centre_y [expr {$monitor_y + $monitor_size / 2}]
  set in_quarter [expr {$centre_x < $die_width / 2 && $centre_y > $die_a / 2}]
  set off_centre [expr {hypot($centre_x - $die_width / 4, $centre_y - 3 * $die_a / 4) > 10.0}]
  result [expr {$in_quarter && $off_centre}] monitor_position [format "centre %.2f, %.2f um" $centre_x $centre_y]
}

# ===========================================================================
# Scan chains
# ===========================================================================
# sinks of a net, followed through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend sinks $inst
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$out getNet]]
        }
      }
    }
  }
  return $sinks
}

proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL" && [reaches_port [$out getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set chained [dict create]
set lengths [dict create]
foreach {port bits} [dict get $scan_chains $level] {
  foreach bit $bits {
    set in_term [$block findBTerm "scan_in\[$bit\]"]
    set net [$in_term getNet]
    set length 0
    set ok 1
    while {1} {
      if {[reaches_port $net "scan_out\[$bit\]"]} {
        break
      }
      set next [scan_sinks $net]
      if {[llength $next] != 1} {
        set ok 0
        break
      }
      set inst [lindex $next 0]
      if {[dict exists $chained [$inst getName]]} {
        set ok 0
        break
      }
      dict set chained [$inst getName] $bit
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    result [expr {$ok && $length > 0}] "chain_$bit" "$length flops, clock $port"
    dict lappend lengths $port $length
  }
}
dict for {port list} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
  result [expr {$spread <= 1}] "chain_balance_$port" "lengths $list"
}
set loose {}
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFH* $master_name] && ![dict exists $chained [$inst getName]]} {
    lappend loose [$inst getName]
  }
  if {[string match DFF* $master_name] && ![regexp $scan_exclude [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
result [expr {[llength $loose] == 0}] scan_flops_chained "[dict size $chained] chained, [llength $loose] outside[expr {[llength $loose] ? ": [lrange $loose 0 3]" : ""}]"
result [expr {[llength $plain] == 0}] plain_flops "[llength $plain] plain flops besides the synchronizer stages[expr {[llength $plain] ? ": [lrange $plain 0 3]" : ""}]"

# ===========================================================================
# Routing layers and supply pins
# ===========================================================================
set expected [dict create lane M2-M6 tracker M2-M6 top M2-M7]
result [expr {[dict get $signal_layers $level] eq [dict get $expected $level]}] routing_layers \
  "signal layers [dict get $signal_layers $level]"
set top_layer [expr {$level eq "top" ? 7 : 6}]
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      set layer [[$pin_box getTechLayer] getName]
      set number [string range $layer 1 end]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {(!$supply && $number > $top_layer) || ($supply && $level ne "top" && $layer ne "M6")} {
        lappend high_pins "[$bterm getName]:$layer"
      }
    }
  }
}
result [expr {[llength $high_pins] == 0}] pin_layers "[lrange [lsort -unique $high_pins] 0 5]"

puts [format "check_floorplan %s revision %s: %s" $level $rev [expr {$failures ? "FAIL ($failures)" : "PASS"}]]
exit [expr {$failures ? 1 : 0}]

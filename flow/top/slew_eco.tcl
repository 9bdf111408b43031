# ---------------------------------------------------------------------------
# slew_eco.tcl
# Buffers at the driver of each net left over the slew limit on the routed top
# ---------------------------------------------------------------------------

# The repairs on extracted wires buffer a net that breaks the slew limit by
# its placed Steiner tree, which knows nothing of the detailed router's
# detours: on a net of 14 um placed and 57 um routed under lane 0's pin row
# (top A route-38) repair_design put its buffer by the load, and the INVx1
# driver still drove the whole detour to it (182 ps in the flow's report,
# 170.6 ps in sign-off). Here each net whose pins stay over the limit gets a
# buffer right beside its driver, so that the weak driver sees only a short
# net and a strong cell drives the wire that the router has laid. The edits
# are placed and routed as one trial, which is kept only if it leaves no
# router violation and no new miss of setup, hold or the limits.
#
# A long routed wire breaks the limit by its own resistance and capacitance,
# whatever drives it: on top A of the mended RTL a BUFx4f that this stage had
# put beside the driver still gave 232 ps at sign-off (246 ps in the flow's
# report) at the end of 150 um that the router had led round the pin rows of
# lanes 2 and 3 for two pins 25 um apart, and a second buffer beside it
# changed nothing. The first round therefore puts each buffer beside its
# driver, and a later round gives a net that is still over the limit and
# whose routed wire is longer than slew_eco_long_um its buffer at the point
# of that wire that lies farthest from every pin of the net, outside the
# partitions and macros, which splits the wire near its middle. (Placed at
# the centre of the wire's bounding box in the first round, such buffers
# raised top A's pins over the limits from 23 to 49.)

set slew_eco_cell    BUFx4f_ASAP7_75t_L
set slew_eco_long_um 60.0

# Nets with a pin over its slew limit, with their drivers
proc slew_eco_nets {} {
  set nets [dict create]
  foreach pin_path [slew_eco_violators] {
    set pin [sta::find_pin $pin_path]
    if {$pin eq "NULL" || $pin eq ""} {
      error "slew ECO: pin $pin_path of the limits report not found"
    }
    set net [get_property $pin net]
    if {$net eq ""} {
      continue
    }
    dict set nets [get_full_name $net] 1
  }
  return [dict keys $nets]
}

proc slew_eco_violators {} {
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return $pins
}

proc slew_eco_counts {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  return [regexp -all -line {VIOLATED} $text]
}

# The point of a net's routed wire farthest from every pin of the net,
# outside block instances, in database units; empty when none qualifies.
proc slew_eco_middle {net} {
  set block [ord::get_db_block]
  set wire  [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getLocation]
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set best {}
  set best_score -1
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} {
      continue
    }
    lassign [$decoder getPoint] x y
    set inside 0
    foreach box $blocks {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    set score -1
    foreach pin $pins {
      lassign $pin px py
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$score < 0 || $distance < $score} {
        set score $distance
      }
    }
    if {$score > $best_score} {
      set best_score $score
      set best [list $x $y]
    }
  }
  return $best
}

# One round: returns a dict of the nets buffered, the outcome and the figures.
proc slew_eco_round {out round} {
  set block [ord::get_db_block]
  set nets [slew_eco_nets]
  if {[llength $nets] == 0} {
    return [dict create nets {} kept 0]
  }
  set setup_before [sta::worst_slack -max]
  set hold_before  [sta::worst_slack -min]
  set limits_before [slew_eco_counts]
  begin_trial
  follow_edits
  set buffers {}
  foreach name $nets {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      puts "slew ECO: net $name has no cell driver, left alone"
      continue
    }
    set dbu    [$block getDefUnits]
    set wire   [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    set middle {}
    if {$round > 1 && $length > $::slew_eco_long_um} {
      set middle [slew_eco_middle $net]
    }
    if {[llength $middle] == 2} {
      lassign $middle x y
      set place "the middle of its $length um wire"
    } else {
      lassign [[$driver getInst] getLocation] x y
      set place "its driver"
    }
    set buffer [insert_buffer -buffer_cell $::slew_eco_cell -net [get_nets $name] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name slew_eco_buffer -net_name slew_eco_net]
    puts [format "slew ECO: buffer %s after %s/%s (%s) on net %s, at %s" [get_full_name $buffer] \
      [[$driver getInst] getName] [[$driver getMTerm] getName] [[[$driver getInst] getMaster] getName] $name $place]
    lappend buffers [get_full_name $buffer]
  }
  set figures [follow_edits -detailed -extract_args [list -ext_model_file $::platform/rcx_patterns.rules] \
    -route_args [list -output_drc $out/slew_eco_route_$round.rpt]]
  global_route -end_incremental
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
  set setup_after  [sta::worst_slack -max]
  set hold_after   [sta::worst_slack -min]
  set limits_after [slew_eco_counts]
  detailed_route -check_only -output_drc $out/slew_eco_check_$round.rpt
  set handle [open $out/slew_eco_check_$round.rpt]
  set violations [regexp -all -line {^violation type} [read $handle]]
  close $handle
  puts [format "slew ECO round %d: %d buffers; setup %.1f -> %.1f ps, hold %.1f -> %.1f ps, pins over limits %d -> %d, router violations %d" \
    $round [llength $buffers] $setup_before $setup_after $hold_before $hold_after $limits_before $limits_after $violations]
  set worse [expr {$violations > 0 || $limits_after >= $limits_before
    || ($setup_after < 0 && $setup_after < $setup_before) || ($hold_after < 0 && $hold_after < $hold_before)}]
  if {$worse} {
    end_trial -undo
    puts "slew ECO: taken back"
  } else {
    end_trial -keep
    puts "slew ECO: kept"
  }
  return [dict create nets $nets buffers $buffers kept [expr {!$worse}] setup $setup_after hold $hold_after \
    limits $limits_after violations $violations]
}

# Rounds until no pin is over its slew limit, a round is taken back, or
# three rounds are done: a net rerouted in one round can lengthen a
# neighbour. Returns the rounds' dicts.
proc slew_eco_buffers {out} {
  set rounds {}
  for {set round 1} {$round <= 3} {incr round} {
    set result [slew_eco_round $out $round]
    lappend rounds $result
    if {[llength [dict get $result nets]] == 0 || ![dict get $result kept] || [dict get $result limits] == 0} {
      break
    }
  }
  return $rounds
}

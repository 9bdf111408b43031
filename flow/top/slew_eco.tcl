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

set slew_eco_cell BUFx4f_ASAP7_75t_L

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
    lassign [[$driver getInst] getLocation] x y
    set buffer [insert_buffer -buffer_cell $::slew_eco_cell -net [get_nets $name] \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name slew_eco_buffer -net_name slew_eco_net]
    puts [format "slew ECO: buffer %s after %s/%s (%s) on net %s" [get_full_name $buffer] \
      [[$driver getInst] getName] [[$driver getMTerm] getName] [[[$driver getInst] getMaster] getName] $name]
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

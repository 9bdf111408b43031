# ---------------------------------------------------------------------------
# gate_figures.tcl
# Constraint, supply and wiring counts for the flow gate
# ---------------------------------------------------------------------------

# Messages of read_sdc that name an object it did not find. The read is
# repeated into a log of its own, since the stage's log is still open.
proc unmatched_constraints {sdc log} {
  sta::redirect_file_begin $log
  catch {read_sdc $sdc} message
  sta::redirect_file_end
  set handle [open $log]
  set text   [read $handle]
  close $handle
  set count [regexp -all -line -nocase {(not found|matched no|match no|no objects? match)} $text]
  if {[regexp -nocase {error} $message]} {
    incr count
  }
  return $count
}

# Timing ends that no clock or delay reaches, from check_setup.
proc unconstrained_endpoints {log} {
  check_setup -verbose -unconstrained_endpoints > $log
  set handle [open $log]
  set text   [read $handle]
  close $handle
  set count 0
  foreach {match number} [regexp -all -inline -line {There (?:are|is) ([0-9]+) unconstrained endpoints?} $text] {
    incr count $number
  }
  return $count
}

# Instances with a power or ground pin on no net.
proc unconnected_supplies {block} {
  set count 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
        break
      }
    }
  }
  return $count
}

# Signal nets with two pins or more and no wires, and drivers whose
# extracted network reaches only some of their loads.
proc unrouted_nets {block log} {
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  report_parasitic_annotation -report_unannotated > $log
  set handle [open $log]
  set text   [read $handle]
  close $handle
  foreach {match number} [regexp -all -inline -line {Found ([0-9]+) partially unannotated drivers} $text] {
    incr count $number
  }
  return $count
}

# Appends the flow gate's figures to a stage's summary.
proc write_gate_figures {block sdc out stage router_violations} {
  set lines [list \
    [format "unconstrained        %d" [unconstrained_endpoints $out/${stage}_unconstrained.rpt]] \
    [format "unmatched            %d" [unmatched_constraints $sdc $out/${stage}_sdc_read.log]] \
    [format "unconnected_supplies %d" [unconnected_supplies $block]] \
    [format "unrouted_nets        %d" [unrouted_nets $block $out/${stage}_annotation.rpt]] \
    [format "router_violations    %d" $router_violations]]
  set handle [open [file join $out ${stage}_summary.txt] a]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

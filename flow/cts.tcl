# ---------------------------------------------------------------------------
# cts.tcl
# Clock tree stage: trees of clock and scan enable, repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source $flow_dir/read.tcl
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
set block [ord::get_db_block]
set out   $::env(FLOW_OUT)

# Shift paths get hold repair in the functional session: the scan enable is
# left free here, and sign-off's shift mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]

# ===========================================================================
# Clock wires
# ===========================================================================
# The platform prices clock wires at the signal average (51 ohm/mm); the tree
# is routed on M4 to M6, so M5's values stand for it.
set_wire_rc -clock -layer M5

# ===========================================================================
# Macro clock pins
# ===========================================================================
# The tree builder would put the SRAMs on a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the net here and join the
# register tree once it is built.
set macro_clocks {}
foreach port [dict get $clock_ports $level] {
  set clock_net [[$block findBTerm $port] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_clocks [list $iterm $clock_net]
      $iterm disconnect
    }
  }
}

# ===========================================================================
# Clock gate copies
# ===========================================================================
source $flow_dir/gate_copies.tcl
detailed_placement

# ===========================================================================
# Tree
# ===========================================================================
# Buffers of the main flavour, a strong root; skew is bounded so that the
# port registers stay near the mean arrival that the port budgets count from.
set tree_cells [list BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L]
clock_tree_synthesis \
  -buf_list  $tree_cells \
  -root_buf  BUFx16f_ASAP7_75t_L \
  -max_slew  $clock_sink_slew \
  -max_skew  $clock_max_skew \
  -clone_clock_gates

# ===========================================================================
# Macro clock pins on the register tree
# ===========================================================================
# The macros need 50 ps of hold on every input, against about 30 ps of clock
# to output of the registers that write them, while their write paths have
# over 250 ps of setup slack. Each macro is therefore clocked ahead of the
# registers by up to macro_clock_advance: a buffer beside its clock pin hangs
# on the net of the register tree whose arrival, less a cost of 0.2 ps for
# each micron away, suits that best. The record of each run gives the lead
# that the tree offered.
proc tree_nets {clock_net} {
  set nets    {}
  set pending [list [list $clock_net 0]]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net inverted
    set pending [lrange $pending 1 end]
    if {!$inverted} {
      lappend nets $net
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $name]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] [expr {$inverted ^ ![string match BUF* $name]}]]
        }
      }
    }
  }
  return $nets
}

proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      return [list [get_property $pin arrival_max_rise] [[$iterm getInst] getLocation]]
    }
  }
  foreach bterm [$net getBTerms] {
    return [list [get_property [get_ports [$bterm getName]] arrival_max_rise] [lrange [$bterm getFirstPinLocation] 1 2]]
  }
  return ""
}

estimate_parasitics -placement
set register_arrivals {}
foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_register_clock == 1"] {
  set arrival [get_property $pin arrival_max_rise]
  if {![get_property [get_property $pin instance] is_macro] && [string is double -strict $arrival] && abs($arrival) < 1e6} {
    lappend register_arrivals $arrival
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
set buffer_delay 25.0
set macro_count  0
foreach entry $macro_clocks {
  lassign $entry iterm clock_net
  lassign [$iterm getAvgXY] found pin_x pin_y
  set target [expr {$mean_arrival - $macro_clock_advance - $buffer_delay}]
  set best ""
  foreach net [tree_nets $clock_net] {
    lassign [net_arrival $net] arrival location
    if {$arrival eq ""} {
      continue
    }
    lassign $location x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set cost     [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best      $net
      set best_cost $cost
    }
  }
  $iterm connect $best
  set macro_pin [get_full_name [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  set buffer [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [list $macro_pin] \
    -location [list [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]] \
    -buffer_name macro_clkbuf_$macro_count -net_name macro_clknet_$macro_count]
  set_dont_touch $buffer
  incr macro_count
}
detailed_placement
estimate_parasitics -placement
foreach entry $macro_clocks {
  lassign $entry iterm clock_net
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "macro clock: %-40s at %6.1f ps, registers' mean %6.1f ps (slow)" \
    [[$iterm getInst] getName] [get_property $pin arrival_max_rise] $mean_arrival]
}

# ===========================================================================
# Scan chains by clock leaf
# ===========================================================================
source $flow_dir/scan_procs.tcl
source $flow_dir/scan_reorder.tcl

# ===========================================================================
# Scan enable tree
# ===========================================================================
source $flow_dir/scan_enable_tree.tcl
detailed_placement

# ===========================================================================
# Constraints behind the tree
# ===========================================================================
# The port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew -digits 1

# ===========================================================================
# Repair at the slow and the fast corner
# ===========================================================================
# Hold repair may use the kit's delay cells, which give the most delay for
# their area; they are barred again for every other step.
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

# ===========================================================================
# Port buffers
# ===========================================================================
# Sign-off wants a buffer between each switching port and the logic inside.
# Hold repair has put one on most inputs; each port that still meets another
# cell gets a buffer of its own, and setup is repaired again around it. The
# buffers at every port are then kept through all later repairs.
source $flow_dir/port_cells.tcl
set port_count 0
foreach bterm [unbuffered_ports $block [dict get $clock_ports $level]] {
  insert_buffer -buffer_cell $port_buffer -net [[$bterm getNet] getName] \
    -buffer_name port_buffer_$port_count -net_name port_net_$port_count
  incr port_count
}
set kept 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL" || [$bterm getName] in [dict get $clock_ports $level]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
    incr kept
  }
}
puts "port buffers: $port_count new, $kept kept"
repair_timing -setup -setup_margin $setup_margin

detailed_placement
check_placement -verbose

# ===========================================================================
# Reports and results
# ===========================================================================
estimate_parasitics -placement
source $flow_dir/reports.tcl
source $flow_dir/corner_reports.tcl
report_clock_skew -digits 1 > $out/cts_skew.rpt
write_db  $out/cts.odb
write_def $out/cts.def

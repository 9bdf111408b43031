# ---------------------------------------------------------------------------
# cts.tcl
# Top clock tree stage: trees, resets, scan, repair
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] .. settings.tcl]
source $flow_dir/read.tcl
set_routing_layers -signal [dict get $signal_layers $level] -clock [dict get $clock_layers $level]
set block [ord::get_db_block]
set out   $::env(FLOW_OUT)

# Shift paths get hold repair in the functional session: the scan enable is
# left free here, and sign-off's shift mode holds it by case analysis.
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
set reset_layers M6-M7

# Repairs buffer only for the libraries' and the constraints' limits. The
# tool's own cures of nets that neighbours may throw (inputs of blocks,
# resets, wires over the partitions) answer no limit of the sign-off: on
# the global routes of route-5 they took 89,340 buffers (section 2 of the
# record of the top's routing). The setting is kept in the database, so
# that later stages take it too.
set_signoff_parts -noise_cures 0

# ===========================================================================
# Register-file clock pins off the trees
# ===========================================================================
# Each register file has a write clock and a read clock from the two
# domains. The tree builder would put them on a macro tree of their own, far
# ahead of the registers; they leave their nets here and join the register
# tree of their own clock once it is built. The partitions stay on the
# trees: the tree builder balances their clock pins by the insertion delay
# of their timing views.
set regfile_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net   [$iterm getNet]
    set port  ""
    foreach bterm [$net getBTerms] {
      set port [$bterm getName]
    }
    if {$port eq ""} {
      error "[$inst getName]/$pin is not on a clock port's net"
    }
    lappend regfile_clocks [list $iterm $net $port]
    $iterm disconnect
  }
}

# ===========================================================================
# Clock gate copies and reset trees
# ===========================================================================
source $flow_dir/gate_copies.tcl
source $flow_dir/top/reset_tree.tcl
detailed_placement

# The core reset leaves its synchronizer in the south band's middle and
# reaches the east column's register files 450 um away within the cycle;
# on the lower layers its repeater chains took 20 buffers. Its nets, through
# buffers and up to three reset gates, keep to the upper layers, as do the
# buffers that repair adds on them.
proc reset_nets {net depth} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TIE)} [$master getName]]} {
      continue
    }
    set gate   [expr {![regexp {^(BUF|INV|HB)} [$master getName]]}]
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || ($gate && $depth == 0)} {
      continue
    }
    set nets [concat $nets [reset_nets [$output getNet] [expr {$depth - $gate}]]]
  }
  return [lsort -unique $nets]
}
set reset_flop [$block findInst {u_core_reset_sync.reset_q$_DFF_P_}]
set reset_net_list [reset_nets [[$reset_flop findITerm QN] getNet] 3]
set_net_routing -layers $reset_layers [get_nets [lmap net $reset_net_list {$net getName}]]
puts "core reset nets on $reset_layers: [llength $reset_net_list]"

# Nets of a clock's tree from its root, through buffers and inverters, where
# the clock is not inverted.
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

# ===========================================================================
# Clock trees
# ===========================================================================
# Skew is bounded so that the port registers stay near the mean arrival
# that the port budgets count from. The tree's upper levels are chains of
# one or two loads from the clock port across the die; with BUFx4 and
# BUFx6f among its cells such stages took 35 to 56 ps each, and on one
# placement the registers were clocked at 612 to 646 ps (slow) against 553
# to 592 with the larger buffers alone. Tree cells stand at most 80 um
# apart: in route-25 one branch of 375 um from the die's middle to a
# buffer at each end of the partition row reached them at a slew of
# 237 ps (slow corner, extracted), over the 150 ps limit.
set tree_cells [list BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L]
clock_tree_synthesis \
  -buf_list  $tree_cells \
  -root_buf  BUFx16f_ASAP7_75t_L \
  -max_slew  $clock_sink_slew \
  -max_skew  $clock_max_skew \
  -distance_between_buffers 80 \
  -clone_clock_gates

# The tree's long nets keep to M6 and M7. The builder times its wires as M5
# (set_wire_rc above), but the global route of route-22 took the trunk from
# the west-edge port over M4 and M5 too: there its third buffer's input
# came at a slew of 174.9 ps (slow corner, over the 150 ps limit) and the
# ninth level 124 ps later than the builder had counted. M6 and M7 have
# 12 ohm/um against M4's and M5's 19 to 20.
set trunk_span   40000
set trunk_nets   {}
foreach clock_port [dict get $clock_ports $level] {
  foreach net [tree_nets [[$block findBTerm $clock_port] getNet]] {
    set box [$net getTermBBox]
    if {[$box dx] + [$box dy] > $trunk_span} {
      lappend trunk_nets [$net getName]
    }
  }
}
set_net_routing -layers $reset_layers [get_nets $trunk_nets]
puts "clock nets over [expr {$trunk_span / 1000}] um on $reset_layers: [llength $trunk_nets]"

# ===========================================================================
# Register-file clock pins on the register trees
# ===========================================================================
# The register files need 50 ps of hold on every input, and their inputs
# come from registers beside them, so each clock pin leads its domain's mean
# register arrival by macro_clock_advance: a buffer beside the pin hangs on
# the net of its own clock's tree whose arrival, less a cost of 0.2 ps for
# each micron away, suits that best.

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

proc mean_register_arrival {clock} {
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "is_register_clock == 1"] {
    set arrival [get_property $pin arrival_max_rise]
    if {![get_property [get_property $pin instance] is_macro] && [string is double -strict $arrival] && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

estimate_parasitics -placement
set mean_arrival [dict create]
foreach clock {clk_core clk_tx} {
  dict set mean_arrival $clock [mean_register_arrival [get_clocks $clock]]
}

set buffer_delay 25.0
set macro_count  0
foreach entry $regfile_clocks {
  lassign $entry iterm clock_net port
  lassign [$iterm getAvgXY] found pin_x pin_y
  set target [expr {[dict get $mean_arrival $port] - $macro_clock_advance - $buffer_delay}]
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
    -buffer_name regfile_clkbuf_$macro_count -net_name regfile_clknet_$macro_count]
  set_dont_touch $buffer
  incr macro_count
}
detailed_placement
estimate_parasitics -placement

# ===========================================================================
# Port registers behind clock gates
# ===========================================================================
# The port budgets count from the mean clock arrival at the port registers,
# and each port register may stand at most 37 ps (5% of the period) from
# that mean. The tree builder balances a gate's branch against the free
# ones coarsely. In top A run 3 the 76 port registers over that bound all
# hung on one copy of the shadow skid buffer's entry gate, whose registers
# lie in two groups 40 um apart: the copy's first buffer stood between
# them, and by this stage's estimate its registers came at 518 to 536 ps
# against a mean of 485 ps; hold repair then delayed the shadow inputs
# into them. A gate whose latest port register comes more than
# port_gate_late after the mean has its clock pin hung on the tree net of
# its own clock whose arrival, less a cost of 0.2 ps for each micron away,
# brings that register to port_gate_aim after the mean.
set port_gate_late 25.0
set port_gate_aim  10.0

# the clock gate ahead of a clock pin, through tree buffers
proc clock_gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV)} $name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# clock pins of the registers next to a data port, by register name; the
# scan enable and the test mode are static in functional mode
proc port_register_pins {clock} {
  set data_inputs {}
  foreach port [get_ports -filter "direction == input"] {
    if {[get_full_name $port] ni {clk_core clk_tx scan_en test_mode}} {
      lappend data_inputs $port
    }
  }
  set found [dict create]
  foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -flat -only_cells] \
                       [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]] {
    set name [get_full_name $cell]
    if {$name eq "" || [dict exists $found $name] || [get_property $cell is_macro]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      if {[get_property [lindex [get_property $pin clocks] 0] full_name] eq $clock} {
        dict set found $name $pin
      }
    }
  }
  return $found
}

proc report_port_registers {clock} {
  set values [lmap pin [dict values [port_register_pins $clock]] {get_property $pin arrival_max_rise}]
  set mean   [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%s port registers: %d, mean %.1f ps, from %.1f to %.1f ps (slow)" $clock \
    [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  return $mean
}

foreach clock {clk_core clk_tx} {
  set mean    [report_port_registers $clock]
  set by_gate [dict create]
  dict for {name pin} [port_register_pins $clock] {
    set iterm [[$block findInst $name] findITerm [lindex [split [get_full_name $pin] /] end]]
    set gate  [clock_gate_of $iterm]
    if {$gate ne ""} {
      dict lappend by_gate [$gate getName] [get_property $pin arrival_max_rise]
    }
  }
  dict for {gate_name arrivals} $by_gate {
    set latest [tcl::mathfunc::max {*}$arrivals]
    if {$latest - $mean <= $port_gate_late} {
      continue
    }
    set gate      [$block findInst $gate_name]
    set clock_pin [$gate findITerm CLK]
    set old_net   [$clock_pin getNet]
    set old_pin   [get_property [get_pins $gate_name/CLK] arrival_max_rise]
    set target    [expr {$old_pin - ($latest - $mean - $port_gate_aim)}]
    lassign [$clock_pin getAvgXY] found pin_x pin_y
    set best ""
    foreach net [tree_nets [[$block findBTerm $clock] getNet]] {
      lassign [net_arrival $net] arrival location
      if {$arrival eq "" || $net eq $old_net} {
        continue
      }
      lassign $location x y
      set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
      set cost     [expr {abs($arrival - $target) + 0.2 * $distance}]
      if {$best eq "" || $cost < $best_cost} {
        set best          $net
        set best_cost     $cost
        set best_arrival  $arrival
        set best_distance $distance
      }
    }
    $clock_pin disconnect
    $clock_pin connect $best
    puts [format "clock gate %s: %d port registers up to %.1f ps; clock pin from %s (%.1f ps) to %s (driver at %.1f ps, %.1f um away)" \
      $gate_name [llength $arrivals] $latest [$old_net getName] $old_pin [$best getName] $best_arrival $best_distance]
  }
}
estimate_parasitics -placement
foreach clock {clk_core clk_tx} {
  report_port_registers $clock
}

# clock arrival at each register file and partition against its domain's mean
foreach entry $regfile_clocks {
  lassign $entry iterm clock_net port
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "register-file clock: %-44s %-4s at %6.1f ps, %s registers' mean %6.1f ps (slow)" \
    [[$iterm getInst] getName] [[$iterm getMTerm] getName] [get_property $pin arrival_max_rise] \
    $port [dict get $mean_arrival $port]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {wbe_lane wbe_tracker}} {
    set pin [get_pins [$inst getName]/clk]
    puts [format "partition clock: %-10s at %6.1f ps, clk_core registers' mean %6.1f ps (slow)" \
      [$inst getName] [get_property $pin arrival_max_rise] [dict get $mean_arrival clk_core]]
  }
}

# register arrivals by column of the die, 50 um wide
foreach clock {clk_core clk_tx} {
  set columns [dict create]
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -edge_triggered] -filter "is_register_clock == 1"] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    set x [lindex [[$block findInst [get_full_name $inst]] getLocation] 0]
    dict lappend columns [expr {int($x / 50000)}] $arrival
  }
  foreach column [lsort -integer [dict keys $columns]] {
    set arrivals [lsort -real [dict get $columns $column]]
    puts [format "%s arrivals at x %3d..%3d um: %5d registers, %6.1f / %6.1f / %6.1f ps" $clock \
      [expr {$column * 50}] [expr {$column * 50 + 50}] [llength $arrivals] \
      [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end]]
  }
}

# ===========================================================================
# Scan chains by clock leaf, from their pins and back
# ===========================================================================
set scan_order_by_leaf 1
source $flow_dir/top/scan_order.tcl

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
# Slew and load are repaired here with 30% in hand: the router leads the
# band's nets under the partitions' pin rows round their escapes, and in
# route-27 (revision A) and route-2 of revision B scan flip-flops' QN nets of
# 35 to 40 um ended at 190 to 270 ps of slew, with 1.5 to 3 times their
# placed length in wire, which the repair on extracted wires did not mend.
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_cells

# ===========================================================================
# Port buffers
# ===========================================================================
# Sign-off wants a buffer between each switching port and the logic inside;
# each port that still meets another cell gets one, and the cells at every
# port are kept through all later repairs, as in the partitions.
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

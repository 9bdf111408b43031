# ---------------------------------------------------------------------------
# pins.tcl
# Top pins: eviction west, shadow south, refault north, transport east
# ---------------------------------------------------------------------------

# West, north and east pins are placed from revision A's figures alone, so
# they keep their die coordinates in revision B. South pins keep their x and
# follow the south edge.

# ===========================================================================
# West edge: eviction stream, core reset and test
# ===========================================================================
set eviction [concat \
  [bus_ports {evict_tdata[*]}] [port_names {evict_tvalid evict_tlast}] \
  [bus_ports {evict_tid[*]}] [bus_ports {evict_tuser[*]}] [port_names {evict_tready}]]
set scan_in_bits  [bus_ports {scan_in[*]}]
set scan_out_bits [bus_ports {scan_out[*]}]
proc chain_pins {first last} {
  return [interleave [lrange $::scan_in_bits $first $last] [lrange $::scan_out_bits $first $last]]
}
set core_test [concat [port_names {rst_core_n scan_en test_mode}] [chain_pins 10 10]]
set west_start [expr {$row_a + ($partition_a - [pin_row_length [llength $eviction] M4M6]) / 2}]
set next [place_pin_row $eviction west $west_start M4M6]
place_pin_row $core_test west [expr {$next + 2.0}] M4M6

# ===========================================================================
# South edge: shadow stream, under the south band's west end
# ===========================================================================
# The pins stand under the ingress at the west end, west of lane 0's middle,
# so that the shadow data rises straight into the pairing and the spine
# leaves eastward as one trunk a bit, past both lanes' pins.
set shadow [concat \
  [bus_ports {shadow_tdata[*]}] [port_names {shadow_tvalid shadow_tlast}] \
  [bus_ports {shadow_tid[*]}] [port_names {shadow_tready}]]
set west_end_centre [expr {($west_width + [dict get $partition_x u_lane0] + $lane_width / 2) / 2}]
set south_start [expr {$west_end_centre - [pin_row_length [llength $shadow] M5M7] / 2}]
place_pin_row $shadow south $south_start M5M7

# ===========================================================================
# South edge: core clock, under the tracker
# ===========================================================================
# The core clock enters under the middle of the die, where its tree
# branches. From the west edge, the tree builder's trunk ran through five
# buffers over some 440 um before its first branch at (277, 88) um, and the
# registers were clocked 710 to 790 ps after the pin on global routes (slow
# corner, route-23); its third buffer's input came at a slew of 166 ps.
set tracker_centre [expr {[dict get $partition_x u_tracker] + $tracker_width / 2}]
place_pin_row [port_names {clk_core}] south $tracker_centre M5M7

# ===========================================================================
# North edge: refault port, over the tracker
# ===========================================================================
set refault [concat \
  [port_names {refault_q_valid}] [bus_ports {refault_q_page[*]}] [port_names {refault_q_ready}] \
  [port_names {refault_r_valid refault_r_hit}] [bus_ports {refault_r_lane[*]}] [bus_ports {refault_r_row[*]}] \
  [bus_ports {refault_r_rows[*]}] [bus_ports {refault_r_tag[*]}] \
  [port_names {refault_u_valid}] [bus_ports {refault_u_tag[*]}] [port_names {refault_u_ready}]]
set north_start [expr {$tracker_centre - [pin_row_length [llength $refault] M5M7] / 2}]
place_pin_row $refault north $north_start M5M7

# Each partition's chains leave at its north edge, so their top ports stand
# on the north edge above it: a partition's chain end has most of the port
# budget inside the partition.
set partition_chains {u_lane0 {0 1} u_lane1 {2 3} u_tracker {8 9} u_lane2 {4 5} u_lane3 {6 7}}
set partition_scan {}
foreach {name bits} $partition_chains {
  set kind  [dict get $partition_slots $name]
  set width [expr {$kind eq "lane" ? $lane_width : $tracker_width}]
  set pins  [chain_pins [lindex $bits 0] [lindex $bits end]]
  set start [expr {[dict get $partition_x $name] + ($kind eq "lane" ? 4.0 : $width - 8.0)}]
  place_pin_row $pins north $start M5M7
  lappend partition_scan {*}$pins
}

# ===========================================================================
# East edge: transport egress, acknowledgments, transport clock
# ===========================================================================
# Beside the register-file stacks at the north-east.
set transport [concat \
  [bus_ports {tx_tdata[*]}] [port_names {tx_tvalid tx_tlast tx_tready}] \
  [bus_ports {ack_tdata[*]}] [port_names {ack_tvalid ack_tlast ack_tready}] \
  [port_names {clk_tx rst_tx_n}] [chain_pins 11 12]]
set east_centre [expr {$die_a - $north_a - 60.0}]
set east_start  [expr {$east_centre - [pin_row_length [llength $transport] M4M6] / 2}]
place_pin_row $transport east $east_start M4M6

# every port has a place, and none on the west or east edge lies in the strip
set placed [concat $eviction $core_test clk_core $shadow $refault $partition_scan $transport]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    error "top pin without a place: [get_full_name $port]"
  }
}
if {$west_start < $strip + 5.0 || $east_start < $strip + 5.0} {
  error "top: west or east pins reach into the strip"
}

# ---------------------------------------------------------------------------
# pins.tcl
# Lane pins: ingress south, egress and tracker north
# ---------------------------------------------------------------------------

# ===========================================================================
# South edge: ingress from the spine
# ===========================================================================
# Page and shadow bits alternate, so that each XOR pair enters side by side.
# Control, clock, reset and test pins stand in the middle of the row.
set data [interleave [bus_ports {in_page[*]}] [bus_ports {in_shadow[*]}]]
set half [expr {[llength $data] / 2}]
set control [concat \
  [port_names {clk reset reset_early scan_en test_mode}] \
  [port_names {in_valid in_first in_last in_abort in_credit}] \
  [bus_ports {in_tag[*]}] [bus_ports {in_seq[*]}] [bus_ports {in_page_number[*]}]]
set south [concat [lrange $data 0 [expr {$half - 1}]] $control [lrange $data $half end]]

# The row's slots spread evenly over the lane's whole width, so that the
# spine's feeds reach about 14 pins a micron at the top. Packed into 44 um
# (about 24 a micron), the top's detailed route did not close under the
# first two lanes' rows. Two slots at each corner stay free: a pin at the
# corner had its access wire leave the die.
set slot_width  [dict get $pin_slots M3M5 slot]
set slot_pins   [llength [dict get $pin_slots M3M5 pins]]
set edge_slots  2
set row_slots   [expr {int(ceil([llength $south] / double($slot_pins)))}]
set width_slots [expr {int(floor($lane_width / $slot_width + 1e-9)) - 2 * $edge_slots}]
for {set slot 0} {$slot < $row_slots} {incr slot} {
  set first [expr {$slot * $slot_pins}]
  set place [expr {$edge_slots + int(floor(($slot + 0.5) * $width_slots / double($row_slots)))}]
  place_pin_row [lrange $south $first [expr {$first + $slot_pins - 1}]] south [expr {$place * $slot_width}] M3M5
}

# ===========================================================================
# North edge: egress rows, send commands, frame-end reports and scan
# ===========================================================================
set egress  [bus_ports {eg_data[*]}]
set half    [expr {[llength $egress] / 2}]
set control [concat \
  [bus_ports {scan_in[*]}] [bus_ports {scan_out[*]}] \
  [port_names {eg_valid eg_ready eg_first eg_last}] [bus_ports {eg_info[*]}] \
  [port_names {sc_valid sc_credit}] [bus_ports {sc_row[*]}] [bus_ports {sc_rows[*]}] [bus_ports {sc_info[*]}] \
  [port_names {fe_valid fe_abort}] [bus_ports {fe_tag[*]}] [bus_ports {fe_start_row[*]}] [bus_ports {fe_rows[*]}]]
set north [concat [lrange $egress 0 [expr {$half - 1}]] $control [lrange $egress $half end]]
set start [expr {($lane_width - [pin_row_length [llength $north] M3M5]) / 2}]
place_pin_row $north north $start M3M5

# every port has a place
set placed [concat $south $north]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    error "lane pin without a place: [get_full_name $port]"
  }
}

# ---------------------------------------------------------------------------
# pins.tcl
# Tracker pins: lane buses east and west, refault north
# ---------------------------------------------------------------------------

# bits of lane k in a packed bus of equal fields
proc lane_bits {pattern lane} {
  set bits  [bus_ports $pattern]
  set width [expr {[llength $bits] / 4}]
  return [lrange $bits [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
}

proc lane_fields {lane} {
  return [concat \
    [lane_bits {sc_valid[*]} $lane] [lane_bits {sc_credit[*]} $lane] \
    [lane_bits {fe_valid[*]} $lane] [lane_bits {fe_abort[*]} $lane] \
    [lane_bits {fe_tag[*]} $lane] [lane_bits {fe_start_row[*]} $lane] [lane_bits {fe_rows[*]} $lane]]
}

# ===========================================================================
# West and east edges: per-lane send and frame-end buses
# ===========================================================================
# Lanes 0 and 1 stand to the west, lanes 2 and 3 to the east. The pins sit
# at the north end of each edge, where the lanes' own pins face the north
# band.
set west [concat [lane_fields 1] [lane_fields 0]]
set east [concat [lane_fields 2] [lane_fields 3]]
set top_y [expr {$partition_height - 4.320}]
place_pin_row $west west [expr {$top_y - [pin_row_length [llength $west] M4M6]}] M4M6
place_pin_row $east east [expr {$top_y - [pin_row_length [llength $east] M4M6]}] M4M6

# ===========================================================================
# North edge: refault port, shared send fields, acknowledgments, scan
# ===========================================================================
set refault [concat \
  [port_names {rq_valid}] [bus_ports {rq_page_number[*]}] \
  [port_names {ra_valid ra_hit}] [bus_ports {ra_lane[*]}] [bus_ports {ra_row[*]}] \
  [bus_ports {ra_rows[*]}] [bus_ports {ra_tag[*]}] \
  [port_names {ru_valid}] [bus_ports {ru_tag[*]}] [bus_ports {pin_total[*]}]]
set others [concat \
  [bus_ports {sc_row[*]}] [bus_ports {sc_rows[*]}] [bus_ports {sc_info[*]}] \
  [port_names {sd_valid}] [bus_ports {sd_tag[*]}] [bus_ports {sd_segment[*]}] \
  [port_names {ack_valid}] [bus_ports {ack_tag[*]}] [bus_ports {ack_segment[*]}] [bus_ports {ack_seq[*]}] \
  [bus_ports {cfg_timeout[*]}] [port_names {cfg_send_enable}] \
  [bus_ports {count_stale_acks[*]}] [bus_ports {count_bad_releases[*]}] [bus_ports {count_retransmits[*]}]]
set north [concat $refault $others [bus_ports {scan_in[*]}] [bus_ports {scan_out[*]}]]
set start [expr {($tracker_width - [pin_row_length [llength $north] M3M5]) / 2}]
place_pin_row $north north $start M3M5

# ===========================================================================
# South edge: binding, tags, release, clock, reset and test
# ===========================================================================
set south [concat \
  [port_names {clk reset reset_early scan_en test_mode}] \
  [port_names {tag_valid tag_credit}] [bus_ports {tag_id[*]}] [bus_ports {tag_seq[*]}] \
  [port_names {bind_valid}] [bus_ports {bind_tag[*]}] [bus_ports {bind_lane[*]}] [bus_ports {bind_page_number[*]}] \
  [port_names {rel_valid}] [bus_ports {rel_lane[*]}] [bus_ports {rel_rows[*]}]]
set start [expr {($tracker_width - [pin_row_length [llength $south] M3M5]) / 2}]
place_pin_row $south south $start M3M5

# every port has a place
set placed [concat $west $east $north $south]
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_full_name $port]] < 0} {
    error "tracker pin without a place: [get_full_name $port]"
  }
}

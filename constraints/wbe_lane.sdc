# ---------------------------------------------------------------------------
# wbe_lane.sdc
# Lane partition timing constraints, both modes
# ---------------------------------------------------------------------------

# The mode is the Tcl variable sdc_mode, else the environment variable
# SIGNOFF_MODE, else func. Values: func (functional) and shift (scan shift).
# Set SDC_VIEWS=1 in the environment to leave out the port drivers, for the
# partition's timing views.
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "wbe_lane.sdc: unknown mode $mode"
}

# ===========================================================================
# Clock
# ===========================================================================
if {$mode eq "func"} {
  set period          740
  set setup_margin    22
} else {
  set period          10000
  set setup_margin    30
}
create_clock -name clk_core -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_margin [get_clocks clk_core]
set_clock_uncertainty -hold  8             [get_clocks clk_core]

# ===========================================================================
# Variation and design rules
# ===========================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The ring banks come with a typical timing view only, so their own delays
# take 10% either way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

set_max_transition 150 [current_design]
set_max_fanout     32  [current_design]

# ===========================================================================
# Test ports
# ===========================================================================
set test_level [expr {$mode eq "shift" ? 1 : 0}]

# scan enable is static: 0 in functional mode, 1 through scan shift
set_case_analysis $test_level [get_ports scan_en]

# test mode is static: 0 in functional mode, 1 through scan shift
set_case_analysis $test_level [get_ports test_mode]

# ===========================================================================
# Port environment
# ===========================================================================
if {![info exists ::env(SDC_VIEWS)] || !$::env(SDC_VIEWS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# ===========================================================================
# Port budgets, clk_core
# ===========================================================================
# Every port is driven by a register or goes straight into one. A path from
# one partition to another then holds clock to output and an output buffer
# in the first (about 100 ps), the top's wire, and an input buffer and setup
# in the second (about 60 ps). The lanes stand in a row of columns 100 to
# 200 um wide with the tracker in the middle, so the longest wire between
# partitions (lane 0 or lane 3 to the tracker) is two columns and the two
# band crossings, about 450 um, or about 230 ps at 50 ps per 100 um of
# buffered wire at the slow corner. External delays of 65% of the period
# (481 ps) leave each partition 237 ps inside and the top 244 ps of wire.
# The resets enter a boundary register like any other input.
# The egress ready is the exception: it steers the reader's valid, count and
# clock gate registers through a few gates. Its merge chain hop stands in the
# north band right above the lane, about 50 um of wire away, so the egress
# interface takes half the period on each side (370 ps).
# The scan ports follow from the top's: its scan pins have half the period
# outside (370 ps), which leaves the top's wire and the partition 348 ps.
# With the chain's first and last flops near the partition's scan pins, the
# partition takes the data ports' 237 ps and the top keeps 111 ps of wire.
if {$mode eq "func"} {
  set data_input      481
  set data_output     481
  set egress_input    370
  set egress_output   370
  set scan_input      481
  set scan_output     481
} else {
  set data_input      2000
  set data_output     2000
  set egress_input    2000
  set egress_output   2000
  set scan_input      2000
  set scan_output     2000
}

source /opt/signoff/sdc.tcl
set clock_side [at_mean_arrival clk_core]

proc constrain_inputs {clock_side latest ports} {
  set_input_delay {*}$clock_side -max $latest $ports
  set_input_delay {*}$clock_side -min 0       $ports
}

proc constrain_outputs {clock_side latest ports} {
  set_output_delay {*}$clock_side -max $latest $ports
  set_output_delay {*}$clock_side -min 0       $ports
}

# resets from the top's core reset synchronizer
constrain_inputs  $clock_side $data_input  [get_ports {reset reset_early}]

# ingress beat pairs from the spine, south edge
constrain_inputs  $clock_side $data_input  [get_ports {in_valid in_first in_last in_abort in_tag[*] in_seq[*] in_page_number[*] in_page[*] in_shadow[*]}]
constrain_outputs $clock_side $data_output [get_ports in_credit]

# frame end reports to the tracker, north edge
constrain_outputs $clock_side $data_output [get_ports {fe_valid fe_abort fe_tag[*] fe_start_row[*] fe_rows[*]}]

# send commands from the tracker, north edge
constrain_inputs  $clock_side $data_input  [get_ports {sc_valid sc_row[*] sc_rows[*] sc_info[*]}]
constrain_outputs $clock_side $data_output [get_ports sc_credit]

# egress rows to the merge chain, north edge
constrain_outputs $clock_side $egress_output [get_ports {eg_valid eg_first eg_last eg_info[*] eg_data[*]}]
constrain_inputs  $clock_side $egress_input  [get_ports eg_ready]

# scan chains
constrain_inputs  $clock_side $scan_input  [get_ports {scan_in[*]}]
constrain_outputs $clock_side $scan_output [get_ports {scan_out[*]}]

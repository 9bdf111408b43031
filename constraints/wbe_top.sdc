# ---------------------------------------------------------------------------
# wbe_top.sdc
# Top-level timing constraints, both modes
# ---------------------------------------------------------------------------

# The mode is the Tcl variable sdc_mode, else the environment variable
# SIGNOFF_MODE, else func. Values: func (functional) and shift (scan shift).
if {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "wbe_top.sdc: unknown mode $mode"
}

# ===========================================================================
# Clocks
# ===========================================================================
# clk_core and clk_tx are asynchronous. They share no clock group: every path
# between them ends on a synchronizer and is bounded below.
if {$mode eq "func"} {
  set core_period     740
  set tx_period       1000
  set core_setup      22
  set tx_setup        30
} else {
  set core_period     10000
  set tx_period       10000
  set core_setup      30
  set tx_setup        30
}
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_tx   -period $tx_period   [get_ports clk_tx]
set_clock_uncertainty -setup $core_setup [get_clocks clk_core]
set_clock_uncertainty -setup $tx_setup   [get_clocks clk_tx]
set_clock_uncertainty -hold  8           [get_clocks {clk_core clk_tx}]

# ===========================================================================
# Variation and design rules
# ===========================================================================
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The FIFO register files come with a typical timing view only, so their own
# delays take 10% either way in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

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
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ===========================================================================
# Port budgets
# ===========================================================================
# External delays at the pins, from the specification's targets, counted from
# the mean clock arrival at the registers. Scan ports get half the period in
# functional mode. The transport domain's scan chain is the last one.
if {$mode eq "func"} {
  set evict_input     330
  set evict_output    300
  set refault_input   260
  set refault_output  330
  set shadow_input    300
  set shadow_output   260
  set east_input      400
  set east_output     450
  set core_scan       370
  set tx_scan         500
} else {
  foreach name {evict_input evict_output refault_input refault_output shadow_input shadow_output east_input east_output core_scan tx_scan} {
    set $name 2000
  }
}
set tx_chain 12

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set tx_side   [at_mean_arrival clk_tx]

proc constrain_inputs {clock_side latest ports} {
  set_input_delay {*}$clock_side -max $latest $ports
  set_input_delay {*}$clock_side -min 0       $ports
}

proc constrain_outputs {clock_side latest ports} {
  set_output_delay {*}$clock_side -max $latest $ports
  set_output_delay {*}$clock_side -min 0       $ports
}

# eviction stream, west edge, clk_core
constrain_inputs  $core_side $evict_input    [get_ports {evict_tdata[*] evict_tvalid evict_tlast evict_tid[*] evict_tuser[*]}]
constrain_outputs $core_side $evict_output   [get_ports evict_tready]

# refault port, north edge, clk_core
constrain_inputs  $core_side $refault_input  [get_ports {refault_q_valid refault_q_page[*] refault_u_valid refault_u_tag[*]}]
constrain_outputs $core_side $refault_output [get_ports {refault_q_ready refault_r_valid refault_r_hit refault_r_lane[*] refault_r_row[*] refault_r_rows[*] refault_r_tag[*] refault_u_ready}]

# shadow stream, south edge, clk_core
constrain_inputs  $core_side $shadow_input   [get_ports {shadow_tdata[*] shadow_tvalid shadow_tlast shadow_tid[*]}]
constrain_outputs $core_side $shadow_output  [get_ports shadow_tready]

# transport egress and acknowledgments, east edge, clk_tx
constrain_inputs  $tx_side   $east_input     [get_ports {tx_tready ack_tdata[*] ack_tvalid ack_tlast}]
constrain_outputs $tx_side   $east_output    [get_ports {tx_tdata[*] tx_tvalid tx_tlast ack_tready}]

# scan chains, one clock domain each
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $tx_chain} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
constrain_inputs  $core_side $core_scan      [get_ports $core_scan_in]
constrain_outputs $core_side $core_scan      [get_ports $core_scan_out]
constrain_inputs  $tx_side   $tx_scan        [get_ports "scan_in\[$tx_chain\]"]
constrain_outputs $tx_side   $tx_scan        [get_ports "scan_out\[$tx_chain\]"]

# ===========================================================================
# Asynchronous reset pins
# ===========================================================================
# Each reset pin is asynchronous and reaches only the first stage of its
# domain's reset synchronizer. Its delay is bounded to one core period, and
# it has no hold check, since the synchronizer resolves any arrival.
set_max_delay 740 -ignore_clock_latency -from [get_ports {rst_core_n rst_tx_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_tx_n}]

# ===========================================================================
# Crossings between clk_core and clk_tx
# ===========================================================================
# Gray pointers, the FIFO resets and the control flags cross into two-stage
# synchronizers, whose first stages are the registers named meta. The last
# flags of the FIFOs, held in flip-flops beside the register files, are read
# on the other clock into read_last. Each domain's own paths into these
# registers (resets, read address) are timed as usual.
proc crossing_ends {clock pattern} {
  set found {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}
set core_first_stages [crossing_ends clk_core {*.meta*/D}]
set tx_first_stages   [crossing_ends clk_tx   {*.meta*/D}]
set core_flag_reads   [crossing_ends clk_core {*.read_last*/D}]
set tx_flag_reads     [crossing_ends clk_tx   {*.read_last*/D}]

# The skew between the bits of a Gray pointer must stay under the source
# period, so each path from the other clock into a first stage is bounded to
# 600 ps of data path, clock latency aside, in place of a setup check between
# unrelated clocks. Hold between the two clocks has no meaning there.
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_tx]   -to $core_first_stages
set_max_delay 600 -ignore_clock_latency -from [get_clocks clk_core] -to $tx_first_stages
set_false_path -hold -from [get_clocks clk_tx]   -to $core_first_stages
set_false_path -hold -from [get_clocks clk_core] -to $tx_first_stages

# A last flag is written at the same write edge at which the Gray write
# pointer moves past its entry. The read side sees that pointer after its
# two synchronizer stages, reads the entry in the next cycle, and the flag
# register takes the flag at the third read edge after the pointer moved, at
# least two read periods after the write. A flag path within one core period
# has therefore settled before it is taken. It is bounded so, clock latency
# aside, and has no hold check.
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk_tx]   -to $core_flag_reads
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk_core] -to $tx_flag_reads
set_false_path -hold -from [get_clocks clk_tx]   -to $core_flag_reads
set_false_path -hold -from [get_clocks clk_core] -to $tx_flag_reads

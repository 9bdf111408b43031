# ---------------------------------------------------------------------------
# flat_reference_unreferenced.sdc
# Constraints as read with a port delay that names no reference register
# ---------------------------------------------------------------------------
# The flat timing check takes the registers from which sign-off counted the
# port budgets out of sign-off's constraints as read. A port delay without a
# reference pin leaves the budget's origin unknown, and the check must stop.
# expect: FAIL port reference: a port delay of clk_core without a reference pin
set_input_delay 0.000000 -clock [get_clocks {clk_core}] -min -add_delay -reference_pin [get_pins {u_spine.u_stage0.page_out[435]$_DFF_P_/CLK}] [get_ports {scan_in[0]}]
set_input_delay 0.370000 -clock [get_clocks {clk_core}] -max -add_delay [get_ports {scan_in[1]}]

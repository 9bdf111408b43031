# ---------------------------------------------------------------------------
# damage_netlist.tcl
# Writes a netlist of a database spoiled by a test case
# ---------------------------------------------------------------------------

read_db $::env(DAMAGE_IN)
source $::env(DAMAGE_SCRIPT)
write_verilog $::env(DAMAGE_OUT)

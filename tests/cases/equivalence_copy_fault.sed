# ---------------------------------------------------------------------------
# equivalence_copy_fault.sed
# One clock gate copy enabled by the scan enable
# ---------------------------------------------------------------------------
# expect: clock gate copies folded, against the RTL: proved
# expect: equivalence wbe_lane, netlist against the same with its copies folded: not equivalent
# expect: equivalence wbe_lane: FAIL (not equivalent)
/u_ingress\.g_entry\[0\]\.u_entry_gate\.u_icg_copy_1 /s/\.ENA([^)]*)/.ENA(scan_en)/

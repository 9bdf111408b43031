# ---------------------------------------------------------------------------
# equivalence_fault.sed
# The lane compares page and shadow by OR, not XOR
# ---------------------------------------------------------------------------
# file: rtl/wbe_lane_compare.sv
# expect: equivalence wbe_lane: FAIL (not equivalent)
s/assign difference = page ^ shadow;/assign difference = page | shadow;/

# ---------------------------------------------------------------------------
# pins_swapped.sed
# Swaps two south pins of revision B for the pin comparison
# ---------------------------------------------------------------------------
# expect: shadow_tdata[2]: at
# expect: shadow_tdata[4]: at
# expect: south pins in another order
# expect: same order and spacing: FAIL

# Both pins are on M5, so only their places trade and the spacing stays.
/+ NET / s/^\( *- \)shadow_tdata\[2\] /\1shadow_tdata_swap /
/+ NET / s/^\( *- \)shadow_tdata\[4\] /\1shadow_tdata[2] /
/+ NET / s/^\( *- \)shadow_tdata_swap /\1shadow_tdata[4] /

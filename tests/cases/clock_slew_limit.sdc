# ---------------------------------------------------------------------------
# clock_slew_limit.sdc
# Lane constraints with a clock-path slew limit no tree meets
# ---------------------------------------------------------------------------
# expect: limit 20 ps
# expect: FAIL clk_core slew over 20 ps
# expect: check-clocks lane: FAIL

source constraints/wbe_lane.sdc

# 20 ps on every pin of the clock tree
set_max_transition 20 -clock_path [all_clocks]

# ---------------------------------------------------------------------------
# reset_unknown.sed
# A skid buffer's ready register keeps its power-up value
# ---------------------------------------------------------------------------
# file: rtl/wbe_top_skid.sv
# expect: FAIL evict_tready unknown
# expect: FAIL shadow_tready unknown
# expect: check-reset: FAIL
s/tready_q <= 1'b0;/tready_q <= tready_q;/

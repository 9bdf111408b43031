# ---------------------------------------------------------------------------
# retry_field_zero.sed
# Segment headers carry no retry count
# ---------------------------------------------------------------------------
# file: rtl/wbe_top_framer.sv
# expect: retry 0, expected
# runs: +test=retransmit
s/header_beat\[TH_RETRY_LSB        +: 4\] = head_info.retry;/header_beat[TH_RETRY_LSB        +: 4] = 4'd0;/

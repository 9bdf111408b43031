# ---------------------------------------------------------------------------
# seq_field_wrong.sed
# Segment headers carry a wrong sequence number
# ---------------------------------------------------------------------------
# file: rtl/wbe_top_framer.sv
# expect: matches no frame
# runs: +test=workload
s/header_beat\[TH_SEQ_LSB          +: 8\] = head_info.seq;/header_beat[TH_SEQ_LSB          +: 8] = head_info.seq ^ 8'd1;/

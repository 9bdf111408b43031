# ---------------------------------------------------------------------------
# abort_marker_missing.sed
# A packet cut by a core reset gets no abort marker
# ---------------------------------------------------------------------------
# file: rtl/wbe_top_tx_output.sv
# expect: not ended by an abort marker
# runs: +test=reset_core
s/assign load_abort    = out_free & cut;/assign load_abort    = 1'b0;/

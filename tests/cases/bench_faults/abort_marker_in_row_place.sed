# ---------------------------------------------------------------------------
# abort_marker_in_row_place.sed
# A cut segment packet gets its marker at once, in the place of a row
# ---------------------------------------------------------------------------
# file: rtl/wbe_top_tx_output.sv
# expect: tx_tlast on beat
# runs: +test=reset_core
s/assign filling       = cut & (rows_left != 5'd0);/assign filling       = 1'b0;/

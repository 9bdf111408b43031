# ---------------------------------------------------------------------------
# abort_credit_lost.sed
# An aborted page's 66 ring rows never return
# ---------------------------------------------------------------------------
# file: rtl/wbe_top_ingress.sv
# expect: after the aborts a lone page
# runs: +test=errors
s/frame_end_rows\[lane\] = fe_abort_q\[lane\] ? 8'(FRAME_ROWS_MAX) : /frame_end_rows[lane] = fe_abort_q[lane] ? 8'(0) : /

# ---------------------------------------------------------------------------
# answer_fields_not_held.sed
# Refault answer fields do not hold between answers
# ---------------------------------------------------------------------------
# file: rtl/wbe_top_refault.sv
# expect: between answers
# runs: +test=refault
s/    \.enable      (ra_valid | reset),/    .enable      (1'b1),/

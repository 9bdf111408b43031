# ---------------------------------------------------------------------------
# page_order_ignored.sed
# A newer frame of a page does not wait for the older
# ---------------------------------------------------------------------------
# file: rtl/wbe_tracker_scheduler.sv
# expect: before older
# runs: +test=refault
s/assign blocked       = check_stage_link & ~(acknowledged\[check_stage_pred\] & ~sending\[check_stage_pred\]);/assign blocked       = 1'b0;/

# ---------------------------------------------------------------------------
# bad_release_uncounted.sed
# Releases with no pin are not counted
# ---------------------------------------------------------------------------
# file: rtl/wbe_tracker_frames.sv
# expect: bad release is
# runs: +test=refault
s/assign pin_missing  = unpin_late_valid & ~unpin_cancel & ~unpin_late_held;/assign pin_missing  = 1'b0;/

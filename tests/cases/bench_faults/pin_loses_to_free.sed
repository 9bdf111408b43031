# ---------------------------------------------------------------------------
# pin_loses_to_free.sed
# A same-cycle free wins over a refault's pin
# ---------------------------------------------------------------------------
# file: rtl/wbe_tracker_frames.sv
# expect: pinned frame changed or left
# runs: +test=refault
s/assign release_cancel = match\[release_stage_tag\];/assign release_cancel = 1'b0;/

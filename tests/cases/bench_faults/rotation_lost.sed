# ---------------------------------------------------------------------------
# rotation_lost.sed
# The send scheduler no longer rotates: the lowest eligible tag always wins
# ---------------------------------------------------------------------------
# The fault is the loss of the statement that sets above[t]. The sign-off
# mutant runs are two-state, where the unassigned bits read 0; Poppy runs in
# four states, where they read X and every run fails at once, so the case
# writes the 0 that the mutant runs see.
# file: rtl/wbe_tracker_scheduler.sv
# expect: not sent again within
# runs: +test=resend_behind_newer
s/      above\[t\] = 6'(t) > last_pick;/      above[t] = 1'b0;/

# ---------------------------------------------------------------------------
# wbe_tracker.toml
# Sign-off configuration of the tracker partition
# ---------------------------------------------------------------------------
include = "signoff/wbe_tracker.limits.toml"
design  = "designs/wbe_tracker.json"

# One record of figures for each revision (runs/signoff.csv).
name    = "wbe_tracker-$rev"

# Layout revision: a (full outline) or b (south strip removed), -D rev=b.
[vars]
rev    = "a"
layout = "build/flow/tracker/rev_$rev"

[files]
synth = "build/flow/tracker/synth/wbe_tracker.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ===========================================================================
# Modes
# ===========================================================================
[[mode]]
name = "func"
sdc  = ["constraints/wbe_tracker.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wbe_tracker.sdc"]

# ===========================================================================
# Port budgets
# ===========================================================================
# Shares of the period that leave the top its wire between partitions; the
# derivation is in the constraints.
[[timing.port]]
name       = ["reset", "reset_early", "tag_*", "bind_*", "fe_*", "sc_*", "sd_*", "ack_*", "rel_*", "cfg_*", "rq_*", "ra_*", "ru_*", "pin_total", "count_*", "scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ===========================================================================
# Macros
# ===========================================================================
[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Macros of the rest of the design, which the top's bench simulates around
# the tracker: their models alone.
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# ===========================================================================
# Scan
# ===========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the chains stitched in the layout, after synthesis"

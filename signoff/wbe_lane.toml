# ---------------------------------------------------------------------------
# wbe_lane.toml
# Sign-off configuration of the lane partition
# ---------------------------------------------------------------------------
include = "signoff/wbe_lane.limits.toml"
design  = "designs/wbe_lane.json"

# One record of figures for each revision (runs/signoff.csv).
name    = "wbe_lane-$rev"

# Layout revision: a (full outline) or b (south strip removed), -D rev=b.
[vars]
rev    = "a"
layout = "build/flow/lane/rev_$rev"

[files]
synth = "build/flow/lane/synth/wbe_lane.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ===========================================================================
# Modes
# ===========================================================================
[[mode]]
name = "func"
sdc  = ["constraints/wbe_lane.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wbe_lane.sdc"]

# ===========================================================================
# Port budgets
# ===========================================================================
# Shares of the period that leave the top its wire between partitions; the
# derivation is in the constraints.
[[timing.port]]
name       = ["reset", "reset_early", "in_*", "fe_*", "sc_*", "scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0.0, 65.0]
output_pct = [0.0, 65.0]

[[timing.port]]
name       = "eg_*"
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ===========================================================================
# Macros
# ===========================================================================
[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# Macros of the rest of the design, which the top's bench simulates around
# this lane: their models alone.
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# ===========================================================================
# Scan
# ===========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the chains stitched in the layout, after synthesis"

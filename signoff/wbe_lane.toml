# ---------------------------------------------------------------------------
# wbe_lane.toml
# Sign-off configuration of the lane partition
# ---------------------------------------------------------------------------
include = "signoff/wbe_lane.limits.toml"
design  = "designs/wbe_lane.json"

# Layout revision: a (full outline) or b (south strip removed), -D rev=b.
[vars]
rev = "a"

[files]
synth = "build/wbe_lane/synth.v"
def   = "build/wbe_lane/$rev/final.def"
gds   = "build/wbe_lane/$rev/final.gds"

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

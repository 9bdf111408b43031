# ---------------------------------------------------------------------------
# wbe_top.toml
# Sign-off configuration of the top level
# ---------------------------------------------------------------------------
# The top is fed at the chip's bumps alone: a checkerboard of VDD and VSS on
# a 21.6 um grid, 12 um pads, each on its own net's M9 strap. bumps.tcl
# writes the feed points of each revision.
include = ["signoff/wbe_top.limits.toml", "signoff/wbe_top.bumps_$rev.toml"]
design  = "design.json"
name    = "wbe_top-$rev"
patience = 3

# Layout revision: a (full outline) or b (south strip removed), -D rev=b.
# Each revision of the top is built on the same revision of the partitions.
# An early run before the partitions have views takes -D lane_views=none
# -D tracker_views=none, which leaves their ports without arcs.
[vars]
rev            = "a"
layout         = "build/flow/top/rev_$rev"
lane_layout    = "build/flow/lane/rev_$rev"
lane_views     = "$lane_layout/views"
tracker_layout = "build/flow/tracker/rev_$rev"
tracker_views  = "$tracker_layout/views"

# ===========================================================================
# Layout files, this level and the hardened partitions
# ===========================================================================
[files]
synth = "build/flow/top/synth/wbe_top.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

[[macro]]
name = "wbe_lane"
lef  = "$lane_views/wbe_lane.lef"
gds  = "$lane_layout/final.gds"
lib  = { slow = "$lane_views/wbe_lane_SS.lib", typical = "$lane_views/wbe_lane_TT.lib", fast = "$lane_views/wbe_lane_FF.lib" }

[[macro]]
name = "wbe_tracker"
lef  = "$tracker_views/wbe_tracker.lef"
gds  = "$tracker_layout/final.gds"
lib  = { slow = "$tracker_views/wbe_tracker_SS.lib", typical = "$tracker_views/wbe_tracker_TT.lib", fast = "$tracker_views/wbe_tracker_FF.lib" }

# memories of the top and, for simulation, of the partitions
[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# ===========================================================================
# Modes
# ===========================================================================
[[mode]]
name = "func"
sdc  = ["constraints/wbe_top.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/wbe_top.sdc"]

# ===========================================================================
# Scan
# ===========================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the chains stitched in the layout, after synthesis"

# ===========================================================================
# Structure
# ===========================================================================
[[allow]]
what   = "unread_input"
names  = ["ack_tdata[28]", "ack_tdata[29]", "ack_tdata[30]", "ack_tdata[31]", "ack_tdata[32]",
          "ack_tdata[33]", "ack_tdata[34]", "ack_tdata[35]", "ack_tdata[36]", "ack_tdata[37]",
          "ack_tdata[38]", "ack_tdata[39]", "ack_tdata[40]", "ack_tdata[41]", "ack_tdata[42]",
          "ack_tdata[43]", "ack_tdata[44]", "ack_tdata[45]", "ack_tdata[46]", "ack_tdata[47]",
          "ack_tdata[48]", "ack_tdata[49]", "ack_tdata[50]", "ack_tdata[51]", "ack_tdata[52]",
          "ack_tdata[53]", "ack_tdata[54]", "ack_tdata[55]", "ack_tdata[56]", "ack_tdata[57]",
          "ack_tdata[58]", "ack_tdata[59]", "ack_tdata[60]", "ack_tdata[61]", "ack_tdata[62]", "ack_tdata[63]"]
reason = "no packet kind carries a field above bit 27 of an acknowledgment beat; the Lympstone-WBE interface specification, sections 6.2 and 6.3, has those bits ignored"

# ===========================================================================
# Crossings
# ===========================================================================
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_tx_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into its own domain's two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "rst_tx_n"]
modes  = ["shift"]
reason = "test_mode holds every synchronized reset inactive through scan shift"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress.u_egress_write_pointer.write_gray", "u_egress.u_egress_read_pointer.read_gray",
          "u_egress.u_ack_write_pointer.write_gray", "u_egress.u_ack_read_pointer.read_gray"]
gated_by = ["u_egress.u_fifo_reset.tx_hold", "u_egress.u_fifo_reset.phase"]
reason = "Gray-coded FIFO pointers, each into a two-stage synchronizer of the other clock; each side's FIFO hold (the transport side's tx_hold, the core side's hold decoded from the reset sequence's phase register) clears its synchronizers synchronously, as every reset of this kit's scan flip-flops is"

[[crossing]]
scheme = "synchroniser"
from   = ["u_egress.u_fifo_reset.phase", "u_egress.u_fifo_reset.acknowledge", "u_egress.u_fifo_reset.tx_request"]
reason = "four-phase reset handshake between the FIFO sides: request, acknowledge and the transport reset request are levels"

[[crossing]]
scheme = "qualified"
from   = ["u_egress.u_egress_last.flags", "u_egress.u_ack_last.flags"]
reason = "last flags of the FIFO entries, read only at an address that the synchronized write pointer shows written"

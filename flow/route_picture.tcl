# ---------------------------------------------------------------------------
# route_picture.tcl
# Layout picture of a routed partition
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_IN)

# The dense M2 to M5 wiring would hide the cells: only M6 is drawn, over
# the cells without fill, at a quarter micron a pixel.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M2 false} -display_option {Layers/M3 false} -display_option {Layers/M4 false} \
  -display_option {Layers/M5 false} -display_option {{Instances/Physical/Fill cell} false} $::env(FLOW_OUT)

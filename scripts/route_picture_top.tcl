# ---------------------------------------------------------------------------
# route_picture_top.tcl
# Layout picture of the routed top, partitions as abstracts
# ---------------------------------------------------------------------------

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach {kind module} {lane wbe_lane tracker wbe_tracker} {
  read_lef $::env(FLOW_VIEWS)/$kind/rev_$rev/views/$module.lef
}
read_def $::env(FLOW_IN)

# only M6 and M7 are drawn over the cells, without fill, at 0.3 um a pixel
save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M2 false} -display_option {Layers/M3 false} -display_option {Layers/M4 false} \
  -display_option {Layers/M5 false} -display_option {{Instances/Physical/Fill cell} false} $::env(FLOW_OUT)

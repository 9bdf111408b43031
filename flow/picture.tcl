# ---------------------------------------------------------------------------
# picture.tcl
# Layout picture of a placed level
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level eq "top"} {
  foreach {kind module} {lane wbe_lane tracker wbe_tracker} {
    read_lef $::env(FLOW_VIEWS)/$kind/rev_$rev/views/$module.lef
  }
}
read_def $::env(FLOW_IN)

# The viewer leaves out cells smaller than a pixel: at a quarter micron a
# pixel, a cell row (0.27 um) is drawn. A small overview may ask for less.
set resolution 0.25
if {[info exists ::env(FLOW_PICTURE_RESOLUTION)]} {
  set resolution $::env(FLOW_PICTURE_RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/M2 false} -display_option {Layers/M3 false} -display_option {Layers/M4 false} $::env(FLOW_OUT)

# ---------------------------------------------------------------------------
# read.tcl
# Reads the kit, the views and the design of a stage
# ---------------------------------------------------------------------------

set top       $::env(FLOW_TOP)
set build     $::env(FLOW_BUILD)
set views_dir [file join $build %s rev_$rev views]

# partition abstracts at the top
set partition_views {}
if {$level eq "top"} {
  foreach {kind module} {lane wbe_lane tracker wbe_tracker} {
    lappend partition_views [format $views_dir $kind] $module
  }
}

# ===========================================================================
# Physical views
# ===========================================================================
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lef $macro_lefs {
  read_lef $lef
}
foreach {dir module} $partition_views {
  read_lef $dir/$module.lef
}

# ===========================================================================
# Timing views
# ===========================================================================
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS)} {
  # The macros ship one view, read at every corner; the constraints derate it.
  define_corners {*}[dict keys $timing_corners]
  dict for {name kit_corner} $timing_corners {
    foreach lib [concat [corner_libs $kit_corner] $macro_libs] {
      read_liberty -corner $name $lib
    }
    foreach {dir module} $partition_views {
      read_liberty -corner $name $dir/${module}_$kit_corner.lib
    }
  }
} else {
  foreach lib $cell_libs {
    read_liberty $lib
  }
  foreach lib $macro_libs {
    read_liberty $lib
  }
  foreach {dir module} $partition_views {
    read_liberty $dir/${module}_$corner.lib
  }
}

# ===========================================================================
# Design
# ===========================================================================
if {$::env(FLOW_STAGE) eq "floorplan"} {
  read_verilog $::env(FLOW_IN)
  link_design $top
} else {
  read_db $::env(FLOW_IN)
}

# Behind the tree the port budgets follow the mean clock arrival.
set sdc_mode func
if {[info exists ::env(FLOW_TREE_BUILT)] && $::env(FLOW_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

set_dont_use $dont_use_cells
if {!$allow_slvt} {
  set_dont_use $slvt_cells
}

# ---------------------------------------------------------------------------
# macros.tcl
# Partitions, register files, monitor keep-out and channels
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]

proc insts_of {master_name} {
  return [lsort -dictionary [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getName] eq $master_name ? [$inst getName] : [continue]}
  }]]
}

proc box {x0 y0 x1 y1} {
  return [list [um $x0] [um $y0] [um $x1] [um $y1]]
}

# Removes the rows inside a box, keeping the pieces beside it, so that taps
# and cells stay out of keep-outs and channels.
proc cut_rows_in_box {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  lassign [box $x0 $y0 $x1 $y1] bx0 by0 bx1 by1
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMax] <= $by0 || [$bbox yMin] >= $by1 || [$bbox xMax] <= $bx0 || [$bbox xMin] >= $bx1} {
      continue
    }
    set site     [$row getSite]
    set step     [$site getWidth]
    set name     [$row getName]
    set orient   [$row getOrient]
    set row_x0   [$bbox xMin]
    set row_x1   [$bbox xMax]
    set row_y    [$bbox yMin]
    odb::dbRow_destroy $row
    set left  [expr {($bx0 - $row_x0) / $step}]
    set right [expr {($row_x1 - $bx1) / $step}]
    if {$left > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $row_y $orient HORIZONTAL $left $step
    }
    if {$right > 0} {
      set start [expr {$row_x1 - $right * $step}]
      odb::dbRow_create $block ${name}_e $site $start $row_y $orient HORIZONTAL $right $step
    }
  }
}

# ===========================================================================
# Lane row
# ===========================================================================
# Lane 0, lane 1, the tracker, lane 2 and lane 3 stand side by side as
# columns, hung from the north band.
foreach {name kind} $partition_slots {
  if {[$block findInst $name] eq "NULL"} {
    error "top: partition $name not found"
  }
  place_macro -macro_name $name -location [list [dict get $partition_x $name] $row_y0] -orientation R0
}

# Channels between partitions carry the top's wires and their repeaters:
# a soft blockage keeps global placement out and lets repair buffer there.
set edges {}
foreach {name kind} $partition_slots {
  set inst [$block findInst $name]
  set bbox [$inst getBBox]
  lappend edges [expr {[$bbox xMin] / $scale}] [expr {[$bbox xMax] / $scale}]
}
set edges [concat $west_width [lsort -real $edges] $east_x0]
foreach {x0 x1} $edges {
  if {$x1 > $x0} {
    [odb::dbBlockage_create $block {*}[box $x0 $row_y0 $x1 $row_y1]] setSoft
  }
}

# ===========================================================================
# East column: egress and acknowledgment register files
# ===========================================================================
# Two facing stacks of five and four at the north-east, where the merge chain
# arrives. The kit puts every pin on a macro's west edge, so the west stack
# is mirrored and both pin edges face the framer and FIFO logic between the
# stacks. The acknowledgment FIFO, written from the east pins, goes last in
# the east stack.
set regfiles [insts_of fakeregfile_64x64]
if {[llength $regfiles] != 9} {
  error "top: expected 9 register files, found [llength $regfiles]"
}
set ack [lsearch -inline -glob $regfiles *ack*]
if {$ack ne ""} {
  set regfiles [concat [lsearch -all -inline -exact -not $regfiles $ack] $ack]
}
set master   [[ord::get_db] findMaster fakeregfile_64x64]
set rf_width  [expr {[$master getWidth] / $scale}]
set rf_height [expr {[$master getHeight] / $scale}]
set rf_pitch  [expr {ceil(($rf_height + 1.0) / $grid_y) * $grid_y}]
set stack_top [expr {floor(($die_y1 - $margin - 4.320 - $rf_height) / $grid_y) * $grid_y}]
set west_x    [expr {ceil(($east_x0 + 2.0) / 0.432) * 0.432}]
set east_x    [expr {floor(($die_width - $margin - 2.0 - $rf_width) / 0.432) * 0.432}]
foreach name $regfiles index [lsearch -all $regfiles *] {
  if {$index < 5} {
    set x $west_x
    set orient MY
    set y [expr {$stack_top - $index * $rf_pitch}]
  } else {
    set x $east_x
    set orient R0
    set y [expr {$stack_top - ($index - 5) * $rf_pitch}]
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# ===========================================================================
# Monitor keep-out
# ===========================================================================
# The die's thermal and process monitor: no placement, and no routing on M1
# to M5, at the same die position in both revisions.
set monitor [box $monitor_x $monitor_y [expr {$monitor_x + $monitor_size}] [expr {$monitor_y + $monitor_size}]]
odb::dbBlockage_create $block {*}$monitor
set halo 0.540
cut_rows_in_box [expr {$monitor_x - $halo}] [expr {$monitor_y - $halo}] \
  [expr {$monitor_x + $monitor_size + $halo}] [expr {$monitor_y + $monitor_size + $halo}]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$monitor
}

# ===========================================================================
# Placement regions of the top's units
# ===========================================================================
source [file join [file dirname [info script]] regions.tcl]

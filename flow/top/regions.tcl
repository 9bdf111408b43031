# ---------------------------------------------------------------------------
# regions.tcl
# Placement regions that hold the top's units to the plan
# ---------------------------------------------------------------------------

# Each region is a box of the plan (band, column or the space between the
# register-file stacks) found from the placed partitions and macros. Its
# group takes the registers and clock gates of the units named for it, and
# the logic that feeds only those registers. Repair and clock buffers join no
# group, and cells of no group may stand inside a region (inclusive type).

set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $scale}]
set core_y0 [expr {[$core yMin] / $scale}]
set core_x1 [expr {[$core xMax] / $scale}]
set core_y1 [expr {[$core yMax] / $scale}]

proc inst_box {name} {
  set bbox [[[ord::get_db_block] findInst $name] getBBox]
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$bbox xMin] / $scale}] [expr {[$bbox yMin] / $scale}] \
               [expr {[$bbox xMax] / $scale}] [expr {[$bbox yMax] / $scale}]]
}

proc on_rows {value} {
  return [expr {round($value / $::row_height) * $::row_height}]
}

proc on_sites {value} {
  return [expr {round($value / $::site_width) * $::site_width}]
}

# ===========================================================================
# Boxes of the plan
# ===========================================================================
# partition columns and the middle of each channel
foreach {name kind} $partition_slots {
  lassign [inst_box $name] x0 y0 x1 y1
  dict set column_x0 $name $x0
  dict set column_x1 $name $x1
}
set half_channel [expr {$channel / 2}]

# bands: the south band above the strip, the north band over the lane row
set south_y0  [on_rows $core_y0]
set south_y1  [on_rows [expr {$row_y0 - $band_gap}]]
set north_y0  [on_rows [expr {$row_y1 + $band_gap}]]
set north_y1  [on_rows $core_y1]

# register-file stacks in the east column, west stack mirrored
set stack_boxes [dict create MY {} R0 {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  dict lappend stack_boxes [$inst getOrient] [inst_box [$inst getName]]
}
proc union_box {boxes} {
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
  return [list $x0 $y0 $x1 $y1]
}
set west_stack [union_box [dict get $stack_boxes MY]]
set east_stack [union_box [dict get $stack_boxes R0]]

# The shadow skid buffer, the ingress with the first spine stage, and the
# stage that feeds lanes 0 and 1 take the south band's west end in tiers.
set west_lanes [on_sites [expr {[dict get $column_x1 u_lane1] + $half_channel}]]
set east_lanes [on_sites [expr {[dict get $column_x0 u_lane2] - $half_channel}]]
set east_end   [on_sites [expr {[dict get $column_x1 u_lane3] + $half_channel}]]
set monitor_east [on_sites [expr {$monitor_x + $monitor_size + 1.0}]]

# Regions keep clear of the lane row's edges and of each other, so that
# repair buffers and the logic shared by two regions, which belong to no
# group and may not stand inside one, have room beside them.
set edge_room   6.0
set side_room   1.5
set south_top   [on_rows [expr {$south_y1 - $edge_room}]]

# The south band's west end, three quarters across lane 0, holds three tiers,
# so that the data flows north: the shadow skid buffer over the shadow pins,
# the pairing, binding and first spine stage, and the stage that feeds
# lanes 0 and 1. Each bit of that stage leaves eastward as one trunk that
# passes lane 0's pin, lane 1's pin and the next stage, so a cut through the
# band under the lanes carries the spine once. With these units under lane
# 1 the feeds of both lanes and the spine crossed the same cuts (global
# route: 4,235 nets against 3,674 tracks around lane 1's south edge).
# Tier heights follow the cell area of each (385, 753 and about 430 um2 in
# revision A), and the west end reaches three quarters across lane 0.
set south_tier1 [on_rows [expr {$south_y0 + 0.25 * ($south_top - $south_y0)}]]
set south_tier2 [on_rows [expr {$south_y0 + 0.73 * ($south_top - $south_y0)}]]
set west_end    [on_sites [expr {[dict get $column_x0 u_lane0] + 0.75 * ([dict get $column_x1 u_lane0] - [dict get $column_x0 u_lane0])}]]
set north_foot  [on_rows [expr {$north_y0 + $edge_room}]]

# Each partition's resets leave the top through a register of their own
# beside its reset pins, in the room between the band's regions and the
# lane row. The egress side's register joins the transport region between
# the register-file stacks.
set reset_half_width 3.0
set reset_top        [on_rows [expr {$south_top + 2.0}]]
set reset_pins       [dict create]
foreach {name kind} $partition_slots {
  set inst [$block findInst $name]
  set pin  [[$inst findITerm reset] getBBox]
  dict set reset_pins $name [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $scale}]
}

proc region_box {x0 y0 x1 y1} {
  return [list [on_sites [expr {$x0 + $::side_room}]] $y0 [on_sites [expr {$x1 - $::side_room}]] $y1]
}

set regions [dict create]
dict set regions eviction     [region_box $core_x0 [on_rows $row_y0] [expr {$west_width - $edge_room}] [on_rows $row_y1]]
dict set regions shadow       [region_box $core_x0 $south_y0 $west_end $south_tier1]
dict set regions ingress      [region_box $core_x0 $south_tier1 $west_end $south_tier2]
dict set regions spine_west   [region_box $core_x0 $south_tier2 $west_end $south_top]
dict set regions spine_middle [region_box $west_lanes $south_y0 $east_lanes $south_top]
dict set regions spine_east   [region_box $east_lanes $south_y0 $east_end $south_top]
dict set regions refault      [region_box $west_lanes $north_foot $east_lanes $north_y1]
dict set regions transport    [list [on_sites [expr {[lindex $west_stack 2] + 4.0}]] [on_rows [lindex $west_stack 1]] \
                                    [on_sites [expr {[lindex $east_stack 0] - 4.0}]] [on_rows [lindex $east_stack 3]]]
foreach {name kind} $partition_slots {
  set x [dict get $reset_pins $name]
  dict set regions reset_[string range $name 2 end] \
    [list [on_sites [expr {$x - $reset_half_width}]] $south_top [on_sites [expr {$x + $reset_half_width}]] $reset_top]
}
foreach lane {0 1 2 3} {
  set x0 [expr {[dict get $column_x0 u_lane$lane] - $half_channel}]
  set x1 [expr {[dict get $column_x1 u_lane$lane] + $half_channel}]
  if {$lane == 0} {
    set x0 $monitor_east
  }
  dict set regions north_lane$lane [region_box $x0 $north_foot $x1 $north_y1]
}

# ===========================================================================
# Units of each region
# ===========================================================================
# Patterns match instance names with the database's bracket escapes taken
# out; the first region whose pattern matches takes the register.
set units {
  eviction     {{^u_ingress\.u_evict_skid\.} {^u_ingress\.g_page_number\[}}
  shadow       {{^u_ingress\.u_shadow_skid\.}}
  ingress      {{^u_ingress\.} {^u_spine\.u_stage0\.}}
  spine_west   {{^u_spine\.u_stage1\.} {^g_frame_end\[[01]\]\.u_south\.}}
  spine_middle {{^u_spine\.u_stage2\.}}
  spine_east   {{^u_spine\.u_stage3\.} {^g_frame_end\[[23]\]\.u_south\.}}
  reset_lane0   {{^g_lane_reset\[0\]\.u_stage\.}}
  reset_lane1   {{^g_lane_reset\[1\]\.u_stage\.}}
  reset_lane2   {{^g_lane_reset\[2\]\.u_stage\.}}
  reset_lane3   {{^g_lane_reset\[3\]\.u_stage\.}}
  reset_tracker {{^u_tracker_reset\.}}
  north_lane0  {{^u_egress\.hop\[0\]\.} {^g_frame_end\[0\]\.u_north\.}}
  north_lane1  {{^u_egress\.hop\[1\]\.} {^g_frame_end\[1\]\.u_north\.}}
  north_lane2  {{^u_egress\.hop\[2\]\.} {^g_frame_end\[2\]\.u_north\.}}
  north_lane3  {{^u_egress\.hop\[3\]\.} {^g_frame_end\[3\]\.u_north\.}}
  refault      {{^u_refault\.}}
  transport    {{^u_egress\.} {^u_egress_reset\.}}
}

# registers, clock gates and macros end the search through logic
proc is_boundary {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^(SDF|DFF|ICG|DHL|DLL|TIE)} [$master getName]]}]
}

# The partitions' input pins count as a region of their own, so that logic
# that feeds a partition and a register of a region stays free. A spine
# stage's output inverter, which feeds the lanes and the next stage, was
# otherwise held in the next stage's region, and each lane feed ran there
# and back under the lanes.
set seeds [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in {wbe_lane wbe_tracker}} {
    dict lappend seeds partitions $inst
    continue
  }
  if {![is_boundary $inst] || [[$inst getMaster] isBlock]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set found ""
  foreach {region patterns} $units {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set found $region
        break
      }
    }
    if {$found ne ""} {
      dict lappend seeds $found $inst
      break
    }
  }
}

# Logic joins a region when every register it feeds belongs to that region;
# logic that feeds two regions stays free.
set reached [dict create]
dict for {region members} $seeds {
  set seen  [dict create]
  set queue $members
  while {[llength $queue] > 0} {
    set next {}
    foreach inst $queue {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} {
          continue
        }
        foreach driver [$net getITerms] {
          set source [$driver getInst]
          if {![$driver isOutputSignal] || [dict exists $seen $source] || [is_boundary $source]} {
            continue
          }
          dict set seen $source 1
          dict lappend reached $source $region
          lappend next $source
        }
      }
    }
    set queue $next
  }
}

set region_of [dict create]
dict for {region members} $seeds {
  if {$region eq "partitions"} {
    continue
  }
  foreach inst $members {
    dict set region_of $inst $region
  }
}
dict for {inst regions_reached} $reached {
  if {[llength $regions_reached] == 1 && [lindex $regions_reached 0] ne "partitions"} {
    dict set region_of $inst [lindex $regions_reached 0]
  }
}

# ===========================================================================
# Regions and groups
# ===========================================================================
set counts [dict create]
dict for {region box} $regions {
  lassign $box x0 y0 x1 y1
  set db_region [odb::dbRegion_create $block $region]
  $db_region setRegionType INCLUSIVE
  odb::dbBox_create $db_region [um $x0] [um $y0] [um $x1] [um $y1]
  dict set groups $region [odb::dbGroup_create $db_region $region]
  dict set counts $region 0
}
dict for {inst region} $region_of {
  [dict get $groups $region] addInst $inst
  dict incr counts $region
}
dict for {region box} $regions {
  puts [format "region %-13s %8.3f %8.3f %8.3f %8.3f  %6d cells" $region {*}$box [dict get $counts $region]]
}

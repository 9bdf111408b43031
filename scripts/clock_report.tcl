# ---------------------------------------------------------------------------
# clock_report.tcl
# Skew, insertion delay and clock-tree slew of one level
# ---------------------------------------------------------------------------

set mode     $::env(CLOCK_MODE)
set corner   $::env(CLOCK_CORNER)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(CLOCK_THREADS)

# ===========================================================================
# Libraries, layout and parasitics
# ===========================================================================
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach flavour {LVT RVT SLVT} {
  dict for {group date} $dates {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
foreach view $::env(CLOCK_VIEWS) {
  read_liberty $view
}
read_db $::env(CLOCK_DB)

# Limits on clock-path slew are taken as the constraints set them.
set ::clock_path_limits {}
rename set_max_transition constraint_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set values [lsearch -all -inline -not -glob $args -*]
    lappend ::clock_path_limits [lindex $values 0] [lrange $values 1 end]
  }
  constraint_set_max_transition {*}$args
}
set ::clock_tree_built 1
set ::sdc_mode $mode
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Sign-off's parasitics where they exist; a routed layout is extracted here
# until then, and a placed one estimated.
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "parasitics: $::env(CLOCK_SPEF)"
} elseif {[[ord::get_db_block] designIsRouted]} {
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  puts "parasitics: extracted from the routed layout"
} else {
  estimate_parasitics -placement
  puts "parasitics: estimated from the placement"
}

# ===========================================================================
# Limit of each clock
# ===========================================================================
# A limit set on the design, or on no clock by name, binds every clock.
set limit_of [dict create]
foreach clock [all_clocks] {
  dict set limit_of [get_name $clock] ""
}
foreach {value objects} $::clock_path_limits {
  set named {}
  foreach object $objects {
    foreach clock [all_clocks] {
      if {[get_name $clock] in $object || [string match "*[get_name $clock]*" $object]} {
        lappend named [get_name $clock]
      }
    }
  }
  if {[llength $named] == 0} {
    set named [dict keys $limit_of]
  }
  foreach name $named {
    set old [dict get $limit_of $name]
    if {$old eq "" || $value < $old} {
      dict set limit_of $name $value
    }
  }
}

# ===========================================================================
# Sinks and tree pins of each clock
# ===========================================================================
set failures 0
set sinks  [dict create]
set tree   [dict create]
set partition_pins [dict create]
foreach pin [get_pins -hierarchical *] {
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    dict lappend tree $name $pin
    if {[get_property $pin is_register_clock]} {
      # a partition's clock pin is reported apart, since its own tree follows
      if {[get_property [get_property $pin instance] ref_name] in $::env(CLOCK_PARTITIONS)} {
        dict lappend partition_pins $name $pin
      } else {
        dict lappend sinks $name $pin
      }
    }
  }
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  if {![dict exists $sinks $name]} {
    puts "FAIL $name: no register is clocked"
    incr failures
    continue
  }

  # insertion delay and skew at the registers and macros
  set earliest 1e9
  set latest   -1e9
  set first    ""
  set last     ""
  foreach pin [dict get $sinks $name] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early < $earliest} {
      set earliest $early
      set first [get_full_name $pin]
    }
    if {$late > $latest} {
      set latest $late
      set last [get_full_name $pin]
    }
  }
  set sink_count [llength [dict get $sinks $name]]
  puts [format "clock %-9s %6d sinks  insertion %7.1f to %7.1f ps  skew %6.1f ps  (%s .. %s)" \
    $name $sink_count $earliest $latest [expr {$latest - $earliest}] $first $last]
  if {[dict exists $partition_pins $name]} {
    foreach pin [dict get $partition_pins $name] {
      puts [format "clock %-9s partition clock pin %-16s arrival %7.1f to %7.1f ps" $name [get_full_name $pin] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
  if {$latest <= 0.0} {
    puts "FAIL $name: no insertion delay, so no clock tree is built"
    incr failures
  }

  # slew at every pin of the tree
  set worst  0.0
  set where  ""
  set over   {}
  set limit  [dict get $limit_of $name]
  foreach pin [dict get $tree $name] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [format "%s %.1f" [get_full_name $pin] $slew]
    }
  }
  if {$limit eq ""} {
    puts [format "clock %-9s %6d tree pins  worst slew %6.1f ps at %s  (no clock-path limit in the constraints)" \
      $name [llength [dict get $tree $name]] $worst $where]
  } else {
    puts [format "clock %-9s %6d tree pins  worst slew %6.1f ps at %s  limit %s ps  over: %d" \
      $name [llength [dict get $tree $name]] $worst $where $limit [llength $over]]
  }
  foreach entry [lrange $over 0 19] {
    puts "FAIL $name slew over $limit ps: $entry"
  }
  if {[llength $over] > 0} {
    incr failures
  }
}

puts [format "clock report %s %s: %s" $mode $corner [expr {$failures ? "FAIL" : "PASS"}]]
exit [expr {$failures ? 1 : 0}]

# ---------------------------------------------------------------------------
# flat_timing.tcl
# Times paths across partition boundaries, flat or by views
# ---------------------------------------------------------------------------

set view      $::env(FLAT_VIEW)
set mode      $::env(FLAT_MODE)
set corner    $::env(FLAT_CORNER)
set out_dir   $::env(FLAT_OUT)
set tree      $::env(FLAT_TREE)
set lib_dir   $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count $::env(FLAT_THREADS)
file mkdir $out_dir

# ===========================================================================
# Reference of the port budgets
# ===========================================================================
# The SDC counts port budgets from the register nearest the mean clock
# arrival (at_mean_arrival). Sign-off times the top with the partitions as
# their timing views, so its mean is over the top's own registers; read flat,
# every partition register joins the mean and moves the reference, which
# shifts every port path by the distance between the two registers. Both
# sessions here take the reference registers that sign-off's own reading of
# this mode and corner chose (FLAT_REFERENCE_SDC, its constraints as read),
# so that they time one budget and differ only where the views do.
set references {}
if {$tree} {
  if {![info exists ::env(FLAT_REFERENCE_SDC)] || ![file isfile $::env(FLAT_REFERENCE_SDC)]} {
    puts "FAIL no port reference: sign-off's constraints as read ([expr {[info exists ::env(FLAT_REFERENCE_SDC)] ? $::env(FLAT_REFERENCE_SDC) : {FLAT_REFERENCE_SDC unset}}]) are missing"
    exit 1
  }
  set stream [open $::env(FLAT_REFERENCE_SDC)]
  foreach line [split [read $stream] "\n"] {
    if {![regexp {^set_(input|output)_delay } $line]} {
      continue
    }
    if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]} {
      puts "FAIL port reference: unparsed line in $::env(FLAT_REFERENCE_SDC): $line"
      exit 1
    }
    if {![regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} {
      puts "FAIL port reference: a port delay of $clock without a reference pin in $::env(FLAT_REFERENCE_SDC): $line"
      exit 1
    }
    if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
      puts "FAIL port reference: $clock has two reference pins, [dict get $references $clock] and $pin"
      exit 1
    }
    dict set references $clock $pin
  }
  close $stream
  if {[dict size $references] == 0} {
    puts "FAIL port reference: no port delay in $::env(FLAT_REFERENCE_SDC)"
    exit 1
  }
  dict for {clock pin} $references {
    puts "port reference $clock: $pin (sign-off's)"
  }
}

# While the SDC is read, at_mean_arrival from sign-off's SDC helpers answers
# with sign-off's register; the session's own choice is kept for the log.
proc flat_reference_source {args} {
  set code [catch {uplevel 1 [list ::flat_plain_source {*}$args]} result options]
  if {[file tail [lindex $args end]] eq "sdc.tcl" && [info commands ::at_mean_arrival] ne ""} {
    rename ::at_mean_arrival ::flat_own_mean_arrival
    proc ::at_mean_arrival {clock} {
      global references own_references
      if {![dict exists $references $clock]} {
        error "no port reference of $clock in sign-off's constraints"
      }
      set own [::flat_own_mean_arrival $clock]
      set at [lsearch -exact $own -reference_pin]
      dict set own_references $clock [expr {$at >= 0 ? [get_full_name [lindex $own [expr {$at + 1}]]] : "none"}]
      set pin [get_pins [dict get $references $clock]]
      if {[llength $pin] != 1} {
        error "port reference [dict get $references $clock] of $clock names [llength $pin] pins"
      }
      return [list -clock $clock -reference_pin $pin]
    }
  }
  return -options $options $result
}

# ===========================================================================
# Libraries of the corner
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

# ===========================================================================
# Design: each partition's netlist and parasitics, or its timing view
# ===========================================================================
# FLAT_BLOCKS holds one entry a partition instance:
# {instance module netlist parasitics views_dir}
set blocks $::env(FLAT_BLOCKS)
set modules {}
foreach block $blocks {
  lassign $block instance module netlist parasitics views_dir
  if {$module in $modules} {
    continue
  }
  lappend modules $module
  if {$view eq "flat"} {
    read_verilog $netlist
  } else {
    read_liberty $views_dir/${module}_$corner.lib
  }
}
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier wbe_top

if {$tree} {
  set ::clock_tree_built 1
}
set ::sdc_mode $mode
set own_references {}
if {$tree} {
  rename ::source ::flat_plain_source
  rename flat_reference_source ::source
}
set sdc_status [catch {read_sdc $::env(FLAT_SDC)} sdc_result]
if {$tree} {
  rename ::source flat_reference_source
  rename ::flat_plain_source ::source
}
if {$sdc_status} {
  puts "FAIL the constraints did not read: $sdc_result"
  exit 1
}
if {$tree} {
  dict for {clock pin} $references {
    if {![dict exists $own_references $clock]} {
      puts "FAIL port reference: the SDC never asked for the reference of $clock"
      exit 1
    }
    puts "port reference $clock: this session's own mean register would be [dict get $own_references $clock]"
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}

read_spef $::env(FLAT_TOP_PARASITICS)
if {$view eq "flat"} {
  foreach block $blocks {
    lassign $block instance module netlist parasitics
    read_spef -path $instance $parasitics
  }
}
# clock arrivals at the port reference that sign-off chose and at this
# session's own choice
if {$tree} {
  dict for {clock pin} $references {
    foreach name [lsort -unique [list $pin [dict get $own_references $clock]]] {
      if {$name ne "none"} {
        puts "port reference $clock, clock arrival at $name:"
        report_arrival [get_pins $name]
      }
    }
  }
}

# Every net with a load must carry parasitics. Ports, tie cells and unread
# macro outputs may have none.
report_parasitic_annotation -report_unannotated > $out_dir/${mode}_${corner}_${view}_unannotated.txt
set missing {}
set lines [split [read [set stream [open $out_dir/${mode}_${corner}_${view}_unannotated.txt]]] "\n"]
close $stream
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || [string match TIE* [get_property [get_property $pin instance] ref_name]]} {
    continue
  }
  set net [get_property $pin net]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  puts "FAIL [llength $missing] driven nets with loads have no parasitics, such as [lrange $missing 0 4]"
  exit 1
}

# ===========================================================================
# Worst paths through each partition's inputs and outputs
# ===========================================================================
# Clock pins are left out, since every path launched inside a partition's
# timing view passes its clock pin.
proc boundary_pins {instance direction} {
  set found {}
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin lib_pin_name]
    if {[get_property $pin direction] eq $direction && $name ni $::env(FLAT_CLOCK_PINS)} {
      lappend found $pin
    }
  }
  return $found
}

set table [open $out_dir/${mode}_${corner}_$view.tsv w]
puts $table "instance\tdirection\tcheck\tslack_ps\tstartpoint\tendpoint"
set all_pins {}
foreach block $blocks {
  set instance [lindex $block 0]
  foreach direction {input output} {
    set pins [boundary_pins $instance $direction]
    lappend all_pins {*}$pins
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
      if {[llength $paths] == 0} {
        puts $table "$instance\t$direction\t$check\tnone\t-\t-"
        continue
      }
      set worst [lindex $paths 0]
      foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} {
          set worst $path
        }
      }
      set start [get_full_name [get_property $worst startpoint]]
      set end   [get_full_name [get_property $worst endpoint]]
      puts $table [format "%s\t%s\t%s\t%.2f\t%s\t%s" $instance $direction $check \
        [get_property $worst slack] $start $end]
    }
  }
}
close $table

# the worst crossing paths in full
set report $out_dir/${mode}_${corner}_${view}_paths.rpt
report_checks -through $all_pins -path_delay max -group_path_count 5 -fields {slew cap fanout} > $report
report_checks -through $all_pins -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $report
puts "flat timing $view $mode $corner: written $out_dir/${mode}_${corner}_$view.tsv"

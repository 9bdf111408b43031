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
read_sdc $::env(FLAT_SDC)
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

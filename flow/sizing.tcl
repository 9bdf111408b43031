# ---------------------------------------------------------------------------
# sizing.tcl
# Partition cores and outline from the synthesized netlists
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# Allowances over the synthesized cells, in the order they are added:
# scan flops replace plain ones (exact, from the two cells' areas); the clock
# tree, timing repair and hold buffers add a share of the scan netlist's
# cells; taps take a share of the core.
set growth_share  0.15
set tap_share     0.005
set target_util   0.60

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $lef_dir/$macro.lef
}
set db    [ord::get_db]
set scale [expr {double([[$db getTech] getDbUnitsPerMicron])}]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  return [expr {[$master getWidth] * [$master getHeight] / $::scale / $::scale}]
}

# Counts cells in a gate netlist by a plain reading of its instances.
proc netlist_figures {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set cell_area 0.0
  set macro_area 0.0
  set flops 0
  set scan_growth 0.0
  set cells 0
  foreach {- master} [regexp -all -inline -line {^\s+([A-Za-z0-9_]+)\s+\\?\S+\s+\(} $text] {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL"} {
      continue
    }
    set area [master_area $master]
    if {[$found isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $::scan_swap_map $master]} {
      incr flops
      set scan_growth [expr {$scan_growth + [master_area [dict get $::scan_swap_map $master]] - $area}]
    }
  }
  return [dict create cells $cells cell_area $cell_area flops $flops scan_growth $scan_growth macro_area $macro_area]
}

set lines {}
set cores [dict create]
foreach {kind netlist} $::env(SIZING_NETLISTS) {
  set figures [netlist_figures $netlist]
  dict with figures {
    set growth [expr {$growth_share * ($cell_area + $scan_growth)}]
    set placed [expr {$cell_area + $scan_growth + $growth + $macro_area}]
    set core   [expr {$placed / ($target_util - $tap_share)}]
  }
  dict set cores $kind $core
  lappend lines [format "%-8s cells %7d  flops %6d  cell_area %9.1f  scan %7.1f  growth %7.1f  macros %8.1f  core %9.1f" \
    $kind [dict get $figures cells] [dict get $figures flops] [dict get $figures cell_area] \
    [dict get $figures scan_growth] $growth [dict get $figures macro_area] $core]
}
puts [join $lines \n]

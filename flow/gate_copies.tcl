# ---------------------------------------------------------------------------
# gate_copies.tcl
# Splits large clock gates into copies by location
# ---------------------------------------------------------------------------

# A clock gate over a thousand registers needs three levels of tree behind
# it, so the tree reaches the gate about 130 ps ahead of the registers at
# the slow corner, and that much is lost on its enable, which may come
# straight from a port. Each gate with more than gate_copy_limit registers
# is split into copies with the same clock, enable and test enable, each
# over one of equal clusters of its registers (halves, quarters and so on),
# so that a shorter tree follows it.

source $flow_dir/cluster_procs.tcl
set block [ord::get_db_block]

set copy_report {}
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set output_net [[$gate findITerm GCLK] getNet]
  set sinks [lmap iterm [$output_net getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : $iterm}
  }]
  if {[llength $sinks] <= $gate_copy_limit} {
    continue
  }
  set groups [clusters $sinks $gate_copy_limit 0]
  set index  0
  foreach group [lrange $groups 1 end] {
    incr index
    set name [$gate getName]_copy_$index
    set copy [odb::dbInst_create $block $master $name]
    set net  [odb::dbNet_create $block ${name}_gclk]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [item_location $iterm] x y
      incr sum_x $x
      incr sum_y $y
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
  lappend copy_report [format "%-48s %5d registers, %d copies" [$gate getName] [llength $sinks] [llength $groups]]
}
global_connect
puts "clock gate copies:"
foreach line $copy_report {
  puts "  $line"
}

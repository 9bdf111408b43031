# ---------------------------------------------------------------------------
# scan_swap.tcl
# Replaces plain flops by scan flops after the floorplan
# ---------------------------------------------------------------------------

set block    [ord::get_db_block]
set db       [ord::get_db]
set scan_net [[$block findBTerm scan_en] getNet]

# The kit's SDFH flops have only QN, as the plain DFFHQN do, so the swap keeps
# each register's polarity and every chain inverts from stage to stage.
set swapped  0
set excluded {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_swap_map $master_name]} {
    continue
  }
  if {[regexp $scan_exclude [$inst getName]]} {
    lappend excluded [$inst getName]
    continue
  }
  # The scan twin has more pins, so the flop is rebuilt under its own name,
  # in its placement group if it has one.
  set scan_master [$db findMaster [dict get $scan_swap_map $master_name]]
  set name        [$inst getName]
  set group       [$inst getGroup]
  set nets        [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_net
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  incr swapped
}

puts "scan swap: $swapped flops swapped, [llength $excluded] synchronizer stages kept plain"
foreach name $excluded {
  puts "  plain: $name"
}

# registers that neither map covers are a fault of the netlist
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] \
        && ![regexp $scan_exclude [$inst getName]] && ![string match ICG* [$master getName]] \
        && [$master getType] eq "CORE"} {
    error "register [$inst getName] ([$master getName]) has no scan twin"
  }
}

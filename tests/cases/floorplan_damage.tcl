# ---------------------------------------------------------------------------
# floorplan_damage.tcl
# Spoils a placed lane for the floorplan check
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

# a ring bank mirrored in place, so that its pins face the core's edge
set banks [lsort -dictionary [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]]
set bank [$block findInst [lindex $banks 1]]
set old_x [[$bank getBBox] xMin]
$bank setPlacementStatus PLACED
$bank setOrient [expr {[$bank getOrient] eq "R0" ? "MY" : "R0"}]
lassign [$bank getLocation] x y
$bank setLocation [expr {$x + $old_x - [[$bank getBBox] xMin]}] $y
$bank setPlacementStatus FIRM

# an ingress pin moved to the north edge
set pin  [lindex [[$block findBTerm "in_page\[0\]"] getBPins] 0]
set box  [lindex [$pin getBoxes] 0]
set die  [$block getDieArea]
set dy   [expr {[$die yMax] - [[$box getBox] yMax]}]
set layer [$box getTechLayer]
set old  [$box getBox]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer [$old xMin] [expr {[$old yMin] + $dy}] [$old xMax] [expr {[$old yMax] + $dy}]

# a scan chain cut between two flops
set first [lindex [[[$block findBTerm "scan_in\[0\]"] getNet] getITerms] 0]
$first disconnect

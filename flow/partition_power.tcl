# ---------------------------------------------------------------------------
# partition_power.tcl
# Power grid of a partition, supply pins on M6
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Standard cell grid
# ===========================================================================
# Rails on M1 with the kit's M2 copy over them, M5 straps north to south and
# M6 straps east to west; the M6 straps are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ===========================================================================
# Macro grid
# ===========================================================================
# M5 straps across each macro's M4 supply rails, joined to the M6 straps.
# The 64x28 record macros are 6 um tall, so a single pair of M6 straps
# crosses them and all their current climbs through the vias there: their
# M5 straps stand at half the pitch (static drop 1.23% at 2.7 um).
set macro_cells [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
set macro_pitches [dict create]
foreach cell $macro_cells {
  dict lappend macro_pitches [expr {$cell eq "fakeram7_64x28" ? 1.350 : 2.700}] $cell
}
set grid_index 0
dict for {pitch cells} $macro_pitches {
  set grid_name macros_$grid_index
  define_pdn_grid -name $grid_name -voltage_domains CORE -macro -cells $cells -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid $grid_name -layer M5 -width 0.120 -spacing 0.072 -pitch $pitch -offset 0.600
  add_pdn_connect -grid $grid_name -layers {M4 M5}
  add_pdn_connect -grid $grid_name -layers {M5 M6}
  incr grid_index
}

pdngen

# ---------------------------------------------------------------------------
# power.tcl
# Top power grid: dense M8/M9 mesh, register file stacks
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ===========================================================================
# Top regions
# ===========================================================================
# Rails on M1 with the kit's M2 copy, M5 and M6 straps for the top's own
# cells, M7 straps north to south over the whole die, and the M8 and M9 mesh
# that the bumps feed. Offsets count from the core's lower-left corner,
# 1.08 um inside the die, and each pair starts with VSS.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# The south band's logic draws about 5 mW per 1,000 um2, twice a lane's
# density; M5 every 2.7 um takes its rails' vias up at half the distance.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.800 -offset 2.000

# The kit's sheet resistance on M8 and M9 (0.401 ohm/square) and their 2 um
# width limit make a 1.6 um strap 0.25 ohm/um. Each net gets a strap every
# 5.4 um on both layers, four to a bump pitch of 21.6 um. The M9 pairs keep
# the bump columns' landings, VSS 1.3 um west and VDD 1.3 um east of each
# column: the bump map's first column at 12.96 um from the die's west edge
# gives the M9 offset of 5.18 um (12.96 - 1.3 - 1.08, less 5.4).
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 5.400 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.000 -pitch 5.400 -offset 5.180
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's rules want wider cut pitches above M6 than pdngen's default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ===========================================================================
# Partitions
# ===========================================================================
# Over a partition the top has M7 and up; its M7 straps drop onto the
# partition's M6 supply pins.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {wbe_lane wbe_tracker} -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.128 -pitch 10.800 -offset 2.000
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

# ===========================================================================
# Register files
# ===========================================================================
# Each register file draws about 11 mA at sign-off's workload, through M4
# supply pins every 1.536 um over its whole height. It gets its own stack:
# M5 every 1.08 um clear of the signal pin edge, M6 every 2.7 um, and three
# M7 pairs that the 5.4 um M8 mesh crosses.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_64x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.600
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.700 -offset 0.513
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.128 -pitch 2.700 -offset 0.600
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

pdngen

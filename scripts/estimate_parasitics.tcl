# ---------------------------------------------------------------------------
# estimate_parasitics.tcl
# Writes placement-estimated parasitics of a placed level
# ---------------------------------------------------------------------------

# Liberty sets the units in which the wire values are read.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach flavour {LVT RVT SLVT} {
  dict for {group date} $dates {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}

read_db $::env(ESTIMATE_IN)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(ESTIMATE_OUT)

# ---------------------------------------------------------------------------
# clock_tree_proof.tcl
# Builds a clock tree on a copy of a placed level
# ---------------------------------------------------------------------------

# The clock report is proved on this copy until the flow builds its own
# trees; nothing here feeds the flow.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set dates {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120}
foreach flavour {LVT RVT SLVT} {
  dict for {group date} $dates {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib

read_db $::env(TREE_IN)
set ::sdc_mode func
read_sdc $::env(TREE_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
detailed_placement
write_db $::env(TREE_OUT)

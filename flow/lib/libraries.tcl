# ASAP7 views for the flavours that the block's setup names

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef

# Liberty by corner
set liberty_files(slow) {}
set liberty_files(fast) {}
set cell_lefs {}
set cell_gds {}
foreach flavour $flavours {
  set tag [string map {VT {}} $flavour]
  lappend cell_lefs $kit_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  lappend cell_gds $kit_dir/gds/asap7sc7p5t_28_${tag}_220121a.gds
  foreach {corner process} {slow SS fast FF} {
    foreach group {AO OA SIMPLE} {
      lappend liberty_files($corner) $kit_dir/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_211120.lib.gz
    }
    lappend liberty_files($corner) \
      $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${process}_nldm_220122.lib.gz \
      $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${process}_nldm_220123.lib
  }
}

# Cells named by the flow take the first flavour
set cell_suffix _ASAP7_75t_[string map {VT {}} [lindex $flavours 0]]
set site asap7sc7p5t

# Fill and final views of the routed level
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
set ::clock_tree_built 1
load_design 5_1_eco.odb

# Fill
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them. Each gap takes the fillers of the threshold
# voltage beside it, so every flavour's fillers are offered. Taps stay where
# they are.
set fillers {}
foreach flavour $flavours {
  foreach name {FILLERxp5 FILLER} {
    lappend fillers ${name}_ASAP7_75t_[string map {VT {}} $flavour]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

save_design 6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# Hand-off parasitics and timing
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_utilization $build_dir/reports/final_utilization.txt
report_corner_timing $build_dir/reports/final_timing.txt
report_clock_tree $build_dir/reports/final_clock.txt
report_to_file $build_dir/reports/final_electrical.txt {
  report_check_types -max_slew -max_capacitance -violators
}

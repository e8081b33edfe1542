# Top routing stage
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/ifma/clock_report.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $views_dir/${tile}_$corner.lib
}
set ::clock_tree_built 1
load_design 4_cts.odb
source flow/ifma/flow_constraints.tcl
set_dont_use $dont_use

# Global route
# Signals stay on M2 to M7, and M8 and M9 carry only the supply mesh. The router stops on
# any overflow, so nothing reaches detailed routing congested. M7 is the only signal layer
# over the tiles, and its straps already take their share, so it is not derated. With a
# quarter off M7 too, the operand and result wires over the south row still overflowed
# after 20 extra iterations.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment $max_routing_layer 0.0
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $build_dir/reports/global_route_timing.txt

# Repair against the global routes
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 100
global_route -start_incremental
detailed_placement -max_displacement {60 60}
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repaired.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_corner_timing $build_dir/reports/global_route_repaired_timing.txt

# Detailed route
set_thread_count 6
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
save_design 5_route.odb

# Timing on extracted parasitics
# The extractor drops the router's patches from the database, so it runs only after the
# database is saved.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_corner_timing $build_dir/reports/route_timing.txt
report_top_clock $build_dir/reports/route_clock.txt

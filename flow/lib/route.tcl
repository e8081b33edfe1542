# Routing stage
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
set ::clock_tree_built 1
load_design 4_cts.odb
set_dont_use $dont_use

# Global route
# The router stops with an error if any overflow is left, so nothing reaches
# detailed routing congested.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
pin_access
global_route -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $build_dir/reports/global_route_timing.txt

# Repair against the global routes
# On the extracted wires of the tile, setup read 17 ps worse and the scan enable
# tree's slew 43% higher than on its global routes, so both are repaired here
# with that much in hand.
set routed_setup_margin [expr {$setup_margin + 25}]
repair_design -slew_margin 45 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $routed_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair_timing.rpt

# Setup lost to hold buffers and legalization
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $routed_setup_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_final.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_corner_timing $build_dir/reports/global_route_repaired_timing.txt

# Detailed route
set_thread_count 8
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
save_design 5_route.odb

# Timing on extracted parasitics
# The extractor drops the router's patches from the database, so it runs only
# after the database is saved. The timer sees its result only once it is read
# back, at each corner.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_corner_timing $build_dir/reports/route_timing.txt
report_clock_tree $build_dir/reports/route_clock.txt

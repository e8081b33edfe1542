# Lane tile floorplan and scan against its settings
source flow/lib/design.tcl
source flow/lib/checks.tcl
load_design 3_1_global_place.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [dbu_to_um [$die dx]]
set die_height [dbu_to_um [$die dy]]
set keep_out_at [list [expr {[lindex $keep_out_centre 0] * $die_width}] \
  [expr {(1 - [lindex $keep_out_centre 1]) * $die_height}]]
set in_ports [lsort -dictionary [lmap port [get_ports $scan_in_port*] {get_full_name $port}]]
set out_ports [lsort -dictionary [lmap port [get_ports $scan_out_port*] {get_full_name $port}]]

set failed 0
incr failed [report_faults utilization [check_utilization $utilization_target $utilization_tolerance]]
incr failed [report_faults keep-out [check_keep_out $keep_out_at $keep_out_size $keep_out_layers]]
incr failed [report_faults pins [check_pin_edge $pin_edge $pin_layer]]
incr failed [report_faults clock-pin [check_pin_centred $clock_port 0.5]]
incr failed [report_faults layers [check_top_layer M6]]
incr failed [report_faults scan [check_scan_chains $in_ports $out_ports $scan_chains]]
if {$max_routing_layer ne "M6"} {
  incr failed [report_faults settings [list "max_routing_layer is $max_routing_layer"]]
}
puts [format "utilization %.2f%%" [dict get [placed_utilization] utilization]]
if {$failed} {
  utl::error FLW 6 "$failed floorplan check faults."
}

# Top clock tree stage
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/ifma/clock_report.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $views_dir/${tile}_$corner.lib
}
load_design 3_place.odb
source flow/ifma/flow_constraints.tcl
set_dont_use $dont_use

source flow/ifma/clock.tcl
source flow/lib/scan_order.tcl

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints
source flow/ifma/flow_constraints.tcl
estimate_parasitics -placement
report_top_clock $build_dir/reports/cts_tree_built.txt
report_corner_timing $build_dir/reports/cts_tree_built_timing.txt

# Repair at both corners
# The tree's own buffers are placed by hand or by the builder, so they are legalized first.
detailed_placement -max_displacement {60 60}
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
# Nearly every scan hop between two gated sub-trees misses hold, and the spine has room to
# spare, so the buffer count is not capped at the default fifth of the instances.
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 100
detailed_placement -max_displacement {60 60}
optimize_mirroring
global_connect

# Repair lost in legalization
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 100
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_connect
estimate_parasitics -placement

report_utilization $build_dir/reports/cts_utilization.txt
report_corner_timing $build_dir/reports/cts_timing.txt
report_top_clock $build_dir/reports/cts_clock.txt
save_design 4_cts.odb

# Clock tree stage
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
load_design 3_place.odb
set_dont_use $dont_use

source flow/$block/clock.tcl
source flow/lib/scan_order.tcl

# Port budgets against the built tree
# The constraints measure the mean clock arrival at the registers once the tree
# is marked built, so they are read again before any repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree $build_dir/reports/cts_tree_built.txt

# Repair at both corners
repair_clock_nets
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Repair lost in legalization
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin -setup_margin $setup_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_utilization $build_dir/reports/cts_utilization.txt
report_corner_timing $build_dir/reports/cts_timing.txt
report_clock_tree $build_dir/reports/cts_clock.txt
save_design 4_cts.odb

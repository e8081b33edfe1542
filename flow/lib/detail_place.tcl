# Detailed placement stage
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
load_design 3_2_repair.odb

detailed_placement

# Setup lost in legalization
estimate_parasitics -placement
set_dont_use $dont_use
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_utilization $build_dir/reports/place_utilization.txt
report_placed_timing $build_dir/reports/place_timing.txt
save_design 3_place.odb

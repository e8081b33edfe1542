# Design and timing repair
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
load_design 3_1_global_place.odb
estimate_parasitics -placement
set_dont_use $dont_use

# Port buffers
buffer_ports -inputs -outputs

# Slew, capacitance and fanout
repair_design

# Setup
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
global_connect

report_placed_timing $build_dir/reports/repair_timing.txt
save_design 3_2_repair.odb

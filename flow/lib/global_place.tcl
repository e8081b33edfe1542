# Global placement stage
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
load_design 2_floorplan.odb

# Timing-driven placement
# The placer's own buffering is kept virtual, so the placed netlist is the
# floorplan's and its utilization is the one that sized the core. Repair comes
# in the next stage.
set_dont_use $dont_use
global_placement -timing_driven -keep_resize_below_overflow 0 -routability_driven \
  -density $place_density -pad_left $cell_padding -pad_right $cell_padding
estimate_parasitics -placement

# Spares are placed ahead of the chains, which take the spare flops in.
source flow/$block/spares.tcl
source flow/lib/scan_stitch.tcl

report_utilization $build_dir/reports/global_place_utilization.txt
report_placed_timing $build_dir/reports/global_place_timing.txt
save_design 3_1_global_place.odb

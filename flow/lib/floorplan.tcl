# Floorplan stage
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

source flow/$block/floorplan.tcl
set_wire_parasitics
source flow/lib/tapcell.tcl
source flow/lib/scan_swap.tcl
source flow/lib/power_grid.tcl

report_floorplan $build_dir/reports/floorplan.txt
save_design 2_floorplan.odb

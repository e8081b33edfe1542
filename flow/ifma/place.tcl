# Top placement stage: global placement, scan chains, repair and detailed placement
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $views_dir/${tile}_$corner.lib
}
load_design 2_floorplan.odb
set_dont_use $dont_use

source flow/ifma/flow_constraints.tcl

# Global placement
# Not timing driven: the resizer inside it stops on the wide scan enable net (RSZ-2008), and
# the spine's paths are register to register within a slice.
global_placement -routability_driven -density $place_density \
  -pad_left $cell_padding -pad_right $cell_padding

# Spares are placed ahead of the chains, which take the spare flops in.
source flow/ifma/spares.tcl
source flow/ifma/scan_stitch.tcl

# Spine fences
# The fences have placed each column's registers in its own slice. They go now, because
# repair buffers would join no group and legalising them out of a fence displaces its cells.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
estimate_parasitics -placement
report_placed_timing $build_dir/reports/global_place_timing.txt
save_design 3_1_global_place.odb

# Port buffers, slew and capacitance, setup
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
global_connect
save_design 3_2_repair.odb

# Detailed placement
# Repair buffers on wires across a tile land on it, and the nearest free row can lie half a
# tile away, beyond the legaliser's usual reach. Setup is repaired once more on the legal
# placement.
detailed_placement -max_displacement {60 60}
optimize_mirroring
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
detailed_placement -max_displacement {60 60}
check_placement -verbose
estimate_parasitics -placement

report_utilization $build_dir/reports/place_utilization.txt
report_placed_timing $build_dir/reports/place_timing.txt
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build_dir/reports/place.png
save_design 3_place.odb

# Top timing ECO on the routed database
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $views_dir/${tile}_$corner.lib
}
set ::clock_tree_built 1
load_design 5_route.odb
set_dont_use $dont_use
set block [ord::get_db_block]

# Nets named as instances
# The clock trunk's nets carry their driver's name, and a SPEF reader takes such a net's
# nodes for pins of the instance, which leaves the net partly annotated. They are renamed.
set instance_names [dict create]
foreach instance [$block getInsts] {
  dict set instance_names [$instance getName] 1
}
foreach net [$block getNets] {
  if {[dict exists $instance_names [$net getName]]} {
    $net rename [$net getName]_net
  }
}

# Constraints beside the SDC
# Unlike the stages before, the ECO times the scan outputs at the core clock. The tile's
# timing view has an arc from clk to scan_out whatever scan_en is, so sign-off times them
# in the functional mode too.
set_false_path -setup -from [get_ports scan_en]
set_max_fanout $max_fanout [current_design]

# Extracted timing
# Repair estimates the nets that it changes from their placement, so that estimate is
# set up first. The timer sees the extracted wires only once they are read back, at
# each corner.
estimate_parasitics -placement
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_1_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_1_eco_before.spef
}
report_corner_timing $build_dir/reports/eco_before_timing.txt

# Cells as routed
set before [dict create]
foreach instance [$block getInsts] {
  dict set before [$instance getName] [list [$instance getLocation] [[$instance getMaster] getName]]
}

# Repair on the extracted wires
# Long input and output wires over the tiles run on M7 and break the slew limit once
# extracted, so the ECO repairs slew ahead of timing. Small margins cover the new cells'
# estimated wires, and hold keeps the 10 ps that the stages before allow for flat timing.
set eco_setup_margin 5
set eco_hold_margin 10
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
  -max_buffer_percent 100

# Legalize the new and resized cells only
# Every cell that repair left alone is locked, so the routed placement stays.
set locked {}
set changed 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  set kept [expr {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq
    [[$instance getMaster] getName]}]
  if {!$kept} {
    incr changed
  } elseif {[$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}
utl::info FLW 50 "ECO added or resized $changed cells."
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Global route again
# The incremental router could not follow repair on a database read back from disk
# (GRT-0703, or a crash in repair), so every signal net is routed again from the start
# with the routing stage's settings.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment $max_routing_layer 0.0
pin_access
global_route -congestion_report_file $build_dir/reports/congestion_eco.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $build_dir/reports/eco_global_route_timing.txt

# Detailed route
set_thread_count 6
detailed_route -output_drc $build_dir/reports/eco_route_drc.rpt -verbose 1
save_design 5_1_eco.odb

# Timing after the ECO
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/5_1_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_1_eco.spef
}
report_corner_timing $build_dir/reports/eco_timing.txt

# Timing ECO on the routed tile: flavour swaps on the extracted wires
# The last setup misses sit on paths through RVT cells. An LVT cell has the RVT cell's
# footprint and pins, so swapping it in changes no wire, the routing stays as it is and the
# extracted parasitics still hold. Cells on the worst paths are swapped until setup has the
# margin, and the stage stops on any hold miss that the swaps cause.
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
set ::clock_tree_built 1
load_design 5_route.odb
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_corner_timing $build_dir/reports/eco_before_timing.txt

set eco_setup_margin 3.0
set db [ord::get_db]
set swapped {}
for {set pass 0} {$pass < 40} {incr pass} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$worst >= $eco_setup_margin} break
  set count 0
  foreach end [find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1] {
    if {[get_property $end slack] >= $eco_setup_margin} continue
    foreach pin [[$end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL" || $iterm eq "" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {![string match *_ASAP7_75t_R $name]} continue
      set faster [$db findMaster [string range $name 0 end-1]L]
      if {$faster eq "NULL"} continue
      $inst swapMaster $faster
      lappend swapped [$inst getName]
      incr count
    }
  }
  if {!$count} break
}
utl::info FLW 60 [format "Swapped %d cells from RVT to LVT, worst setup slack %.1f ps." \
  [llength $swapped] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
if {$hold < 0} {
  utl::error FLW 61 [format "The swaps left a hold miss of %.1f ps." $hold]
}

report_corner_timing $build_dir/reports/eco_timing.txt
save_design 5_1_eco.odb

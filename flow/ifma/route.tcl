# Top routing stage
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl
source flow/ifma/clock_report.tcl
foreach corner {slow fast} {
  read_liberty -corner $corner $views_dir/${tile}_$corner.lib
}
set ::clock_tree_built 1
load_design 4_cts.odb
source flow/ifma/flow_constraints.tcl
set_dont_use $dont_use

# Setup at the tiles' inputs
# The tile's view gives each input one setup number, as it does hold. Flat timing of top-12
# read the scan inputs into the tiles' chains 28.7 ps short at the slow corner where the view
# passed the same class of path by 10.2 ps. The early derate on the capture clock's 217 ps
# inside the tile is about 22 ps of that, and the view's single number does not carry it,
# as it does not carry the late one for hold. From routing on, the flow's setup uncertainty at the tiles' clock
# pins is 25 ps above the clock's. The stages before routing do not carry it. Hold keeps the
# 24 ps of the flow's constraints.
set_clock_uncertainty -setup [expr {25 + 25}] $tile_clock_pins
set_clock_uncertainty -hold [expr {8 + 16}] $tile_clock_pins
set block [ord::get_db_block]
source flow/ifma/flat_reference.tcl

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

# Buffers at the tiles' outputs
# Repair does not rebuffer a net that a block drives, so each tile output drove its whole
# wire itself: a scan output 22 fF to the north edge (549 ps from the tile's clock pin, 35 ps
# over the 450 ps budget after placement), and a result output of a north tile the run
# across the spine and the south tile (65 ps over the 420 ps budget once extracted). A
# buffer goes at each output pin, where the tile's edge meets the spine.
# A scan output's wire then runs 170 um to its port buffer at the north edge, 107 um of it
# over a north tile (2.3 kohm and 42 fF extracted in top-12). There a BUFx4 at the tile's
# edge and the BUFx3 that repair left at the port took 178 ps, and five scan outputs missed
# by up to 11.1 ps; repair on the global routes had seen them with 19 ps in hand. The scan
# outputs' buffers at the tile's edge are BUFx12, and their port buffers BUFx12f.
foreach cell [get_cells -filter "ref_name == $tile"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set name [string map {[ _ ] {}} "[get_full_name $cell]_[get_property $pin lib_pin_name]"]
    set size [expr {[string match scan_out* [get_property $pin lib_pin_name]] ? "BUFx12" : "BUFx4"}]
    insert_buffer -buffer_cell $size$cell_suffix -net [get_nets -of_objects $pin] \
      -buffer_name ${name}_buffer -net_name ${name}_buffered \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  }
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
      replace_cell [get_cells [$driver getName]] BUFx12f$cell_suffix
      incr port_buffers
    }
  }
}
utl::info FLW 63 "$port_buffers scan output port buffers sized to BUFx12f"

# Buffers at the scan inputs into the tiles
# A scan input into a tile's chain runs from its port at the north or south edge to the
# tile's pin at the spine. In top-14 repair left a BUFx3 at scan_in[12]'s port and a BUFx2 on
# its wire, 151 ps from the port to u_lane3's pin, and flat timing missed by 8.9 ps there.
# The scan inputs that reach a tile through buffers alone take BUFx12f at the port, as the
# scan outputs do.
proc reaches_tile {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set instance [$iterm getInst]
    set master [[$instance getMaster] getName]
    if {$master eq $::tile} {
      return 1
    }
    if {$depth < 4 && [string match BUF* $master]
        && [reaches_tile [[$instance findITerm Y] getNet] [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set buffer [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$buffer getMaster] getName]]
        && [reaches_tile [[$buffer findITerm Y] getNet] 0]} {
      replace_cell [get_cells [$buffer getName]] BUFx12f$cell_suffix
      incr port_buffers
    }
  }
}
utl::info FLW 64 "$port_buffers scan input port buffers into the tiles sized to BUFx12f"
detailed_placement -max_displacement {60 60}
check_placement -verbose
global_connect

# Global route
# Signals stay on M2 to M7, and M8 and M9 carry only the supply mesh. The router stops on
# any overflow, so nothing reaches detailed routing congested. M7 is the only signal layer
# over the tiles, and its straps already take their share, so it is not derated. With a
# quarter off M7 too, the operand and result wires over the south row still overflowed
# after 20 extra iterations.
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
set_global_routing_layer_adjustment $max_routing_layer 0.0
# The router's layer assignment takes the fewest vias, not the least resistance. In top-11
# the wire from a north tile's scan_out[2] ran 38 um along the spine on M2 and M3 and then
# 84 um north on M3, in the free strip between the tile's obstruction and its east edge:
# about 115 ps of wire, and the last six scan outputs missed by up to 28.4 ps. With
# resistance-aware routing for the worst tenth of the nets, the same database routed
# globally read +1.3 ps on scan_out[14] against -12.3 ps (worst setup -28.6 against
# -64.1 ps, none of it on a scan output), with M7 at 16.7% against 14.4% of its capacity
# and no overflow.
pin_access
global_route -resistance_aware -critical_nets_percentage 10 \
  -congestion_report_file $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing $build_dir/reports/global_route_timing.txt

# Repair against the global routes
# On the first routed top, the extracted wires over the tiles read up to 46 ps slower than
# their global-route estimate (scan_out[18], -58 against -104 ps) and 53 pins broke the
# 320 ps slew limit by up to 27%. On the long M7 runs the extracted capacitance is 1.55
# times the estimate (median of 186 nets), mostly coupling on the crowded layer, and the
# resistance 1.10 times. Repair here keeps that much in hand.
set routed_setup_margin [expr {$setup_margin + 20}]
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -repair_tns 100 -setup_margin $routed_setup_margin
repair_timing -hold -hold_margin $hold_margin -setup_margin $routed_setup_margin -max_buffer_percent 100
# Each global_route call sets resistance-aware routing anew and clears it unless it is
# named, so the incremental calls name it too. Without it, the top-14 tree's development
# route sent the repaired scan inputs' nets through the gap between two tile columns on M2
# to M4 (net2457 to u_lane0: 84 um on M3, 4.8 kohm, 58 ps of wire) instead of over the
# tiles on M7.
global_route -start_incremental -resistance_aware

# Drivers of the tiles' scan inputs
# The tile's view gives a scan input only its pin's capacitance, but flat timing loads the
# driver with the tile's own wire to its first buffer too. In the first route of the release
# build of 15eea4a, a BUFx3 that drove u_lane4/scan_in[2] took 46.8 ps in the top's view and
# 86.6 ps flat, where flat setup had 6.5 ps in hand. The last buffer ahead of each tile's
# scan input is a BUFx12f.
set sized 0
foreach driver [tile_scan_input_drivers] {
  if {[[$driver getMaster] getName] ne "BUFx12f$cell_suffix"} {
    replace_cell [get_cells [$driver getName]] BUFx12f$cell_suffix
    incr sized
  }
}
utl::info FLW 65 "$sized drivers of the tiles' scan inputs sized to BUFx12f"
detailed_placement -max_displacement {60 60}
global_route -end_incremental -resistance_aware \
  -congestion_report_file $build_dir/reports/congestion_repaired.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_corner_timing $build_dir/reports/global_route_repaired_timing.txt

# Detailed route
# The router gets 12 threads; the count stays fixed, so that a run repeats.
set routing_threads 12
set_thread_count $routing_threads
detailed_route -output_drc $build_dir/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1
save_design 5_route.odb

# Timing on extracted parasitics
# The extractor drops the router's patches from the database in memory, and the ECO below
# saves this session's database again, so the saved database is extracted in a session of
# its own and only its SPEF is read here. In top-11 the extraction ran in this session, and
# the saved layout lost its patches (15,482 minimum-area violations on M2 alone). Nets that
# the ECO changes are estimated from their placement until they are extracted.
source flow/ifma/extraction.tcl
estimate_parasitics -placement
read_extraction 5_route
time_scan_inputs_flat
report_corner_timing $build_dir/reports/route_timing.txt
report_top_clock $build_dir/reports/route_clock.txt
source flow/ifma/spare_balance.tcl
report_spare_taps $build_dir/reports/route_spare_taps.txt

source flow/ifma/eco.tcl

# Top timing ECO on the extracted wires, sourced at the end of the routing stage
# OpenROAD's incremental global route stops on a database read back from disk (GRT-0703),
# so the ECO runs in the routing stage's own session, where the router still holds its
# routes. Each round repairs slew, setup and hold on the extracted wires, moves port
# registers that have drifted from the mean clock arrival, legalizes only the new and
# resized cells and routes only the nets that touch them. Every other wire stays.
source flow/ifma/port_registers.tcl
source flow/ifma/spare_balance.tcl
set eco_setup_margin 5
set eco_hold_margin 10
# The parasitics read last, from the routing stage's extraction and then from each round's
set extracted_spef $build_dir/5_route.spef


for {set round 1} {$round <= 2} {incr round} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slews [sta::max_slew_violation_count]
  utl::info FLW 51 [format "ECO round %d: setup %.1f ps, hold %.1f ps, %d slew violations on the extracted wires" \
    $round $setup $hold $slews]
  set before [dict create]
  foreach instance [$block getInsts] {
    dict set before [$instance getName] [[$instance getMaster] getName]
  }
  # The routing stage names resistance-aware routing in its incremental calls, but here the
  # router stopped with signal 11 in -end_incremental when it was named (release build of
  # 15eea4a, round 1), so the ECO's incremental routes are plain.
  if {[catch {global_route -start_incremental} message]} {
    utl::warn FLW 52 "ECO round $round stopped, the incremental router refused: $message"
    break
  }
  set moved [align_port_registers clk 25.0 40]
  lassign [balance_spare_taps $round] balanced rewired
  lappend moved {*}$rewired
  # The taps are edited in the database, outside the resizer, which then refuses to repair
  # with their nets' parasitics pending (EST-0104). Every net is estimated again and the
  # last extraction read over the estimate; the edited tap nets keep their extracted values
  # from before the edit, with warnings, until this round's extraction.
  if {$balanced} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
      read_spef -corner $corner $extracted_spef
    }
  }
  if {$setup >= 0 && $hold >= 0 && $slews == 0 && ![llength $moved] && !$balanced} {
    global_route -end_incremental
    break
  }

  # Repair
  # The scan inputs into the tiles stay as the routing stage left them through slew and
  # setup repair: their paths are bound by their wires, and on the development route of
  # top-14's tree the ECO's buffers and plain incremental routes took their worst from -0.1
  # to -20.2 ps against the flat mean (a BUFx10 beside the port's BUFx12f, and new wires on
  # M2 to M4 of 4.5 kohm). Hold repair may still reach them.
  lassign [scan_input_paths] held_nets held_buffers
  set_dont_touch $held_nets
  set_dont_touch $held_buffers
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -repair_tns 100 -setup_margin $eco_setup_margin
  unset_dont_touch $held_nets
  unset_dont_touch $held_buffers
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin \
    -max_buffer_percent 100

  # Legalize the new and resized cells only
  set locked {}
  set changed {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$instance getMaster] getName]} {
      lappend changed $instance
    } elseif {[$instance getPlacementStatus] eq "PLACED"} {
      $instance setPlacementStatus LOCKED
      lappend locked $instance
    }
  }
  detailed_placement
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  # Route the changed nets again
  set nets [dict create]
  foreach net $moved {
    dict set nets [$net getName] $net
  }
  foreach instance $changed {
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 50 "ECO round $round: [llength $changed] cells added or resized, [dict size $nets] nets routed again."
  global_route -end_incremental \
    -congestion_report_file $build_dir/reports/congestion_eco$round.rpt
  set_thread_count $routing_threads
  detailed_route -output_drc $build_dir/reports/eco_route_drc$round.rpt -verbose 1
  set_thread_count $threads
  save_design 5_1_eco.odb
  read_extraction 5_1_eco
  set extracted_spef $build_dir/5_1_eco.spef
  # The ECO moves port registers and adds cells on the clock's leaves, so the flat mean is
  # measured again (top-14's tree, development route: 25.4 ps before the ECO, 32.8 after).
  time_scan_inputs_flat
  report_corner_timing $build_dir/reports/eco_round${round}_timing.txt
}
save_design 5_1_eco.odb
report_corner_timing $build_dir/reports/eco_timing.txt
report_top_clock $build_dir/reports/eco_clock.txt
report_spare_taps $build_dir/reports/eco_spare_taps.txt

# Top clock trees

# Clock wires
# The trees run mostly on M5 at 19 ohm/um, so their wires are estimated there and not at
# the kit's 51 ohm/um clock default.
set_wire_rc -clock -layer M5
set clock_buffers [lmap size {4 8 12} {string cat BUFx$size $cell_suffix}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Tile clock pins off the tree
# Left on, the builder puts the tiles and the spine's clock gates on one macro tree and
# delays the gates to the tiles' insertion, so the gated registers came out another gate
# and sub-tree later (slow corner, 607 ps against 565 at the tiles' registers). The tiles
# get their own tree below.
set tile_pins {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq $tile} {
    set pin [$instance findITerm clk]
    lappend tile_pins $pin
    $pin disconnect
  }
}

# Spare flops off the builder's tree
# Every spine register sits behind a column clock gate, so the spare flops in the spine and
# in the strips would pull the tree of the free-running registers across the die.
source flow/lib/spare_clock.tcl
set spare_flops [detach_spare_flops]

# Register trees of clk and axi_clk
# Each clock gate sits at the root of its own sub-tree, balanced by level against the
# free-running registers.
clock_tree_synthesis -root_buf BUFx12$cell_suffix -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 \
  -balance_levels

# Buffer placed at a point, fed from a net
proc add_buffer {name master input_net output_net x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# One buffer stage on the spine's centre line, returning the net that it drives
proc add_stage {name input_net x} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  add_buffer $name BUFx12$::cell_suffix $input_net $net $x $::spine_y
  return $net
}

# Tile tree
# The builder's second run in one session fails its characterization (CTS-0065), so the
# tiles' tree is laid out here. A trunk runs from the clk port along the spine's centre line
# to its middle and splits into two branches of two columns each. Each column's buffer
# drives its south and its north tile pin, so every pin sees the same stages and wire.
set clock_port [$block findBTerm clk]
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set spine_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set column_x {}
foreach pin $tile_pins {
  set box [$pin getBBox]
  lappend column_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set column_x [lsort -integer -unique $column_x]
if {[llength $column_x] != 4} {
  utl::error FLW 23 "tile clock pins stand at [llength $column_x] x positions, not 4"
}
set centre_x [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}]
set trunk_start [expr {[$port_box xMax] + 2 * $dbu}]
set trunk_stages [expr {int(ceil(double($centre_x - $trunk_start) / (90 * $dbu)))}]
set net [add_stage clk_tiles_trunk0 [$clock_port getNet] $trunk_start]
for {set stage 1} {$stage < $trunk_stages} {incr stage} {
  set net [add_stage clk_tiles_trunk$stage $net \
    [expr {$trunk_start + $stage * ($centre_x - $trunk_start) / $trunk_stages}]]
}
set net [add_stage clk_tiles_centre $net $centre_x]
set branch(0) [add_stage clk_tiles_west $net [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]]
set branch(1) [add_stage clk_tiles_east $net [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]]
for {set column 0} {$column < 4} {incr column} {
  set x [lindex $column_x $column]
  set net [add_stage clk_tiles_column$column $branch([expr {$column / 2}]) $x]
  foreach pin $tile_pins {
    set box [$pin getBBox]
    if {([$box xMin] + [$box xMax]) / 2 == $x} {
      $pin connect $net
    }
  }
}
estimate_parasitics -placement

# Delay ahead of a register tree
# Buffers go one at a time between the clock port and the tree's root, each beside the port,
# until the tree's mean register arrival at the slow corner reaches the target, taken afresh
# each time because the first buffer also shortens the port's own wire. The tiles' trunk
# stays on the port.
proc delay_tree {clock target_command} {
  set block [ord::get_db_block]
  set port [$block findBTerm $clock]
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set step 0
  while {[set now [mean_clock_arrival $clock slow]] < [set target [{*}$target_command]] - 6.0} {
    set count [expr {$step == 0 ? 1 : max(1, int(($target - $now) / 25.0))}]
    for {set i 0} {$i < $count} {incr i} {
      set port_net [$port getNet]
      set delay_net [odb::dbNet_create $block ${clock}_delay$step]
      $delay_net setSigType CLOCK
      foreach load [$port_net getITerms] {
        if {[[$load getInst] getName] ne "clk_tiles_trunk0"} {
          $load disconnect
          $load connect $delay_net
        }
      }
      add_buffer ${clock}_delay$step BUFx4$::cell_suffix $port_net $delay_net \
        [expr {[$box xMax] + (4 + 2 * $step) * $::dbu}] [$box yMin]
      incr step
    }
    estimate_parasitics -placement
    if {$step > 40} {
      utl::error FLW 21 "$clock needs over 40 delay buffers to reach $target ps"
    }
  }
  utl::info FLW 22 [format "%s: %d delay buffers for %.1f ps, mean register arrival %.1f ps (slow), %.1f ps (fast)" \
    $clock $step $target [mean_clock_arrival $clock slow] [mean_clock_arrival $clock fast]]
}

proc tile_pin_mean {corner} {
  set sum 0.0
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $::tile"] -filter "name == clk"]
  foreach pin $pins {
    lassign [pin_arrival $pin clk $corner] early late
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Clock gates to the gated mean
# The builder balances the gates' clock pins by level, not by arrival, and a gate whose pin
# sits on a later branch clocks its registers late. In column 0 the port registers' gate
# came 23 ps after the issue registers' gate beside it, and their registers 34 ps after,
# so every operand input took hold buffers and the port registers drifted towards the
# port skew limit. A gate whose registers are more than 10 ps off the gated mean moves to
# the ungated clock net within 30 um that brings them nearest that mean.
source flow/ifma/port_registers.tcl

proc align_clock_gates {limit reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sums [dict create]
  dict for {pin corners} [lindex [::clock_arrival::measure clk] 1] {
    set gate [clock_gate_of [[sta::sta_to_db_pin $pin] getNet]]
    if {$gate eq ""} continue
    dict lappend sums $gate [sta::time_sta_ui [dict get $corners slow]]
  }
  set all {}
  dict for {gate times} $sums {
    lappend all {*}$times
  }
  set target [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match clk_tiles* [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {[clock_gate_of $net] ne ""} continue
    lassign [pin_arrival [get_pins [[$driver getInst] getName]/Y] clk slow] early late
    if {$early eq ""} continue
    lappend nets [list $net [$driver getInst] [expr {($early + $late) / 2}]]
  }
  dict for {name times} $sums {
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
    if {abs($offset) <= $limit} continue
    set gate [$block findInst $name]
    set clock_pin [$gate findITerm CLK]
    lassign [pin_arrival [get_pins $name/CLK] clk slow] early late
    set wanted [expr {($early + $late) / 2 - $offset}]
    lassign [$gate getLocation] x y
    set best ""
    set best_error [expr {abs($offset) - 8.0}]
    foreach candidate $nets {
      lassign $candidate net driver arrival
      if {$net eq [$clock_pin getNet]} continue
      lassign [$driver getLocation] driver_x driver_y
      if {abs($driver_x - $x) + abs($driver_y - $y) > $reach * $dbu} continue
      if {abs($arrival - $wanted) < $best_error} {
        set best $net
        set best_error [expr {abs($arrival - $wanted)}]
      }
    }
    if {$best eq ""} {
      utl::info FLW 29 [format "clock gate %s: registers %.1f ps off the gated mean, no better net within %d um" \
        $name $offset $reach]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $best
    utl::info FLW 30 [format "clock gate %s: registers %.1f ps off the gated mean, moves to %s" \
      $name $offset [$best getName]]
  }
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_constraints
align_clock_gates 10.0 30

# Free-running registers to the gated ones
# The builder balances the clock gates' pins against the free-running registers and leaves
# out the gates' own sub-trees, so the two groups can come out apart. Buffers go ahead of
# the root of the builder's register tree (clk_regs) until the free registers are no more
# than 12 ps ahead of the gated ones, half a buffer's delay. With spares in, the free
# registers came 7.5 ps ahead, and one buffer put them 17 ps behind.
proc behind_gate {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set iterm [[$driver getInst] findITerm A]
  }
}

proc group_means {} {
  set gated {}
  set free {}
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  dict for {pin corners} $registers {
    set arrival [sta::time_sta_ui [dict get $corners slow]]
    if {[behind_gate $pin]} {
      lappend gated $arrival
    } else {
      lappend free $arrival
    }
  }
  return [list [lindex [spread $gated] 1] [lindex [spread $free] 1]]
}

set regs_root [[[$block findNet clk_regs] getFirstOutput] getInst]
set step 0
while {1} {
  lassign [group_means] gated_mean free_mean
  if {$free_mean >= $gated_mean - 12.0} break
  set count [expr {max(1, int(($gated_mean - $free_mean) / 25.0))}]
  for {set i 0} {$i < $count} {incr i} {
    set load [$regs_root findITerm A]
    set input_net [$load getNet]
    set delay_net [odb::dbNet_create $block clk_regs_delay$step]
    $delay_net setSigType CLOCK
    $load disconnect
    $load connect $delay_net
    lassign [$regs_root getLocation] x y
    set regs_root [add_buffer clk_regs_delay$step BUFx4$cell_suffix $input_net $delay_net $x $y]
    incr step
  }
  estimate_parasitics -placement
  if {$step > 40} {
    utl::error FLW 24 "free-running registers need over 40 delay buffers"
  }
}
utl::info FLW 25 [format "clk_regs: %d delay buffers, gated registers %.1f ps, free-running %.1f ps (slow)" \
  $step $gated_mean $free_mean]

# clk registers to the tiles' registers
# The spine's registers should see the clock when the tiles' registers do, at the tile pin
# plus the tile's own insertion (the middle of its view's clock tree path range).
proc tile_register_mean {} {
  lassign [tile_insertion slow] insertion_min insertion_max
  return [expr {[tile_pin_mean slow] + ($insertion_min + $insertion_max) / 2}]
}
delay_tree clk tile_register_mean

# axi_clk to the clk insertion
delay_tree axi_clk {mean_clock_arrival clk slow}

# Spare flops on the finished tree
hang_spare_flops $spare_flops

# Port registers near the mean arrival
# The builder's upper nets can span half the spine (150 um for one net of the free-running
# tree), so a leaf at the far end of such a net comes some 50 ps after the mean, and a port
# register on that leaf broke the port skew limit (41.65 ps at the slow corner). A port
# register more than 20 ps from the mean moves to the leaf net within reach, under the same
# clock gate, whose registers sit nearest the mean.
align_port_registers clk 20.0 40
align_port_registers axi_clk 20.0 40
estimate_parasitics -placement

# Any register far from the mean
# The builder can hang a register on an upper net of the tree, among the leaf buffers. In
# top-11 u_forward/issue_from_entry[3] sat on such a net 20 ps before every other register of
# the spine, 36 ps before the mean, and set the flat skew across the hierarchy (105.6 ps at
# the slow corner against 100 ps; 86.0 ps without it). A register more than 25 ps from the
# mean moves to a leaf within reach, as the port registers do.
align_registers clk 25.0 40 all
align_registers axi_clk 25.0 40 all
estimate_parasitics -placement

repair_clock_nets

# Top floorplan, pins, layers and scan against the plan, on the placed top (or DATABASE)
source flow/lib/design.tcl
source flow/lib/checks.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "3_place.odb"}]
load_design $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set failed 0

# Tiles
# Column c holds u_lane<2c> upright in the south row and u_lane<2c+1> mirrored above it.
set faults {}
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile} {
    lappend tiles [$inst getName]
  }
}
if {[lsort $tiles] ne {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}} {
  lappend faults "tiles are {[lsort $tiles]}, not u_lane0 to u_lane7"
}
set columns [expr {[llength $faults] ? 0 : 4}]
for {set column 0} {$column < $columns} {incr column} {
  set south [$block findInst u_lane[expr {2 * $column}]]
  set north [$block findInst u_lane[expr {2 * $column + 1}]]
  if {[$south getOrient] ne "R0"} {
    lappend faults "[$south getName] is [$south getOrient], not R0"
  }
  if {[$north getOrient] ne "MX"} {
    lappend faults "[$north getName] is [$north getOrient], not MX"
  }
  if {[[$south getBBox] xMin] != [[$north getBBox] xMin]} {
    lappend faults "[$south getName] and [$north getName] are not in one column"
  }
  if {[[$south getBBox] yMax] >= [[$north getBBox] yMin]} {
    lappend faults "[$north getName] is not north of [$south getName]"
  }
  if {$column > 0} {
    set west [$block findInst u_lane[expr {2 * $column - 2}]]
    set channel [dbu_to_um [expr {[[$south getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {$channel <= 0 || $channel > $channel_limit} {
      lappend faults [format "channel west of column %d is %.3f um" $column $channel]
    }
  }
}
incr failed [report_faults tiles [concat $faults [check_macros]]]

# Pins
# Operand and result bits lie on the south edge within their own column's span, the
# handshake, AXI, clock, reset and scan enable ports on the west edge, scan on the north.
# Each column's span reaches halfway into the channels beside it.
set faults {}
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst u_lane[expr {2 * $column}]] getBBox]
  set low [$die xMin]
  set high [$die xMax]
  if {$column > 0} {
    set low [expr {([[[$block findInst u_lane[expr {2 * $column - 2}]] getBBox] xMax] + [$box xMin]) / 2}]
  }
  if {$column < 3} {
    set high [expr {([$box xMax] + [[[$block findInst u_lane[expr {2 * $column + 2}]] getBBox] xMin]) / 2}]
  }
  set span($column) [list $low $high]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[llength [$bterm getBPins]] != 1} {
    lappend faults "$name has [llength [$bterm getBPins]] pins"
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[regexp {^(op_multiplicand|op_multiplier|op_accumulator|result_data)\[(\d+)\]$} $name -> bus bit]} {
    set edge south
    set layers {M3 M5 M7}
    lassign $span([expr {$bit / 128}]) low high
    if {[$box xMin] < $low || [$box xMax] > $high} {
      lappend faults [format "%s at x %.3f um is outside column %d" $name [dbu_to_um [$box xMin]] [expr {$bit / 128}]]
    }
  } elseif {[regexp {^result_(valid|tag)} $name]} {
    set edge south
    set layers {M3 M5 M7}
  } elseif {[regexp {^scan_(in|out)\[} $name]} {
    set edge north
    set layers {M5 M7}
  } else {
    set edge west
    set layers {M4 M6}
  }
  switch $edge {
    south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
    north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
    west { set on_edge [expr {[$box xMin] == [$die xMin]}] }
  }
  if {!$on_edge} {
    lappend faults "$name is not on the $edge edge"
  }
  if {$layer ni $layers} {
    lappend faults "$name is on $layer, not one of {$layers}"
  }
}
incr failed [report_faults pins $faults]

# Spine slices
# Every cell of u_column<c> lies in the spine within column c's span.
set faults {}
set spine_low [[[$block findInst u_lane0] getBBox] yMax]
set spine_high [[[$block findInst u_lane1] getBBox] yMin]
foreach inst [$block getInsts] {
  if {![regexp {^u_column(\d)/} [$inst getName] -> column]} continue
  set box [$inst getBBox]
  lassign $span($column) low high
  if {[$box yMin] < $spine_low || [$box yMax] > $spine_high || [$box xMin] < $low || [$box xMax] > $high} {
    lappend faults "[$inst getName] lies outside the spine slice of column $column"
  }
}
incr failed [report_faults spine [lrange $faults 0 9]]

# Layers
# Signals route up to M7 and the supply grid reaches M9, landing its M7 straps at the same
# places in every tile.
set faults {}
set signal_top [[$tech findLayer $max_routing_layer] getRoutingLevel]
if {$max_routing_layer ne "M7" || [$block getMaxRoutingLayer] > $signal_top} {
  lappend faults "signal routing reaches level [$block getMaxRoutingLayer] with max_routing_layer $max_routing_layer"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $signal_top} {
        lappend faults "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net {VDD VSS} {
  set levels {}
  set m7_landings {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      lappend levels [[$box getTechLayer] getRoutingLevel]
      if {[[$box getTechLayer] getName] eq "M7"} {
        lappend m7_landings [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set top_level [tcl::mathfunc::max {*}$levels]
  if {$top_level != [[$tech findLayer M9] getRoutingLevel]} {
    lappend faults "$net reaches routing level $top_level, not M9"
  }
  set reference {}
  foreach name [lsort $tiles] {
    set box [[$block findInst $name] getBBox]
    set offsets {}
    foreach x [lsort -integer -unique $m7_landings] {
      if {$x > [$box xMin] && $x < [$box xMax]} {
        lappend offsets [expr {$x - [$box xMin]}]
      }
    }
    if {$reference eq ""} {
      set reference $offsets
    } elseif {$offsets ne $reference} {
      lappend faults "$net M7 straps land in $name at other places than in [lindex [lsort $tiles] 0]"
    }
  }
}
incr failed [report_faults layers [concat $faults [check_supply_pins]]]

# Scan
# Sixteen chains of the top's own flops, each in one clock domain, the clk chains within one
# flop of each other and none longer than the longest tile chain.
set faults {}
set tile_chains [open build/$tile/reports/scan_chains.txt]
set tile_longest 0
foreach line [split [read $tile_chains] \n] {
  if {[regexp {^chain .*, (\d+) flops} $line -> length]} {
    set tile_longest [expr {max($tile_longest, $length)}]
  }
}
close $tile_chains
if {!$tile_longest} {
  lappend faults "no chain lengths in build/$tile/reports/scan_chains.txt"
}
set in_ports {}
set out_ports {}
dict for {clock chains} $scan_ports {
  foreach chain $chains {
    lappend in_ports scan_in\[$chain\]
    lappend out_ports scan_out\[$chain\]
    dict set chain_clock $chain $clock
  }
}
if {[llength $in_ports] != 16} {
  lappend faults "[llength $in_ports] chains in the settings, not 16"
}
set stitched {}
set clk_lengths {}
foreach chain [trace_scan_chains $in_ports $out_ports] port $in_ports {
  regexp {\[(\d+)\]} $port -> index
  if {[lindex $chain 0] eq "broken"} {
    lappend faults "chain from $port breaks after [expr {[llength $chain] - 1}] flops"
    set chain [lrange $chain 1 end]
  }
  if {[llength $chain] > $tile_longest} {
    lappend faults "chain from $port has [llength $chain] flops, more than a tile chain ($tile_longest)"
  }
  if {[dict get $chain_clock $index] eq "clk"} {
    lappend clk_lengths [llength $chain]
  }
  foreach name $chain {
    dict incr stitched $name
    set clocks [lmap clock [get_property [sta::find_pin $name/CLK] clocks] {get_name $clock}]
    if {$clocks ne [dict get $chain_clock $index]} {
      lappend faults "$name on {$clocks} is in the [dict get $chain_clock $index] chain from $port"
    }
  }
}
if {[llength $clk_lengths] && [tcl::mathfunc::max {*}$clk_lengths] - [tcl::mathfunc::min {*}$clk_lengths] > 1} {
  lappend faults "clk chain lengths {$clk_lengths} differ by more than one"
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  if {![dict exists $stitched [$inst getName]]} {
    lappend faults "[$inst getName] is in no chain"
  } elseif {[dict get $stitched [$inst getName]] > 1} {
    lappend faults "[$inst getName] is in more than one chain"
  }
}
incr failed [report_faults scan [lrange $faults 0 19]]

puts [format "top chains: clk {%s}, longest tile chain %d" $clk_lengths $tile_longest]
if {$failed} {
  utl::error FLW 40 "$failed top floorplan check faults."
}

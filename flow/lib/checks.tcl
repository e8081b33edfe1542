# Floorplan and design checks shared by the levels
# Each check returns a list of faults, empty when it passes.

proc dbu_to_um {value} {
  return [ord::dbu_to_microns $value]
}

# Centre and size in microns of a box or rectangle
proc box_um {box} {
  set west [dbu_to_um [$box xMin]]
  set east [dbu_to_um [$box xMax]]
  set south [dbu_to_um [$box yMin]]
  set north [dbu_to_um [$box yMax]]
  return [list [expr {($west + $east) / 2}] [expr {($south + $north) / 2}] \
    [expr {$east - $west}] [expr {$north - $south}]]
}

# Placed cell area over the core less hard placement blockages
proc placed_utilization {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [string match DECAP* [$master getName]]} continue
    if {![$master isCore]} continue
    set cell_area [expr {$cell_area + [dbu_to_um [$master getWidth]] * [dbu_to_um [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[dbu_to_um [$core dx]] * [dbu_to_um [$core dy]]}]
  set blocked_area 0.0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    set blocked_area [expr {$blocked_area + [dbu_to_um [$box getDX]] * [dbu_to_um [$box getDY]]}]
  }
  set free_area [expr {$core_area - $blocked_area}]
  return [dict create cell_area $cell_area core_area $core_area blocked_area $blocked_area \
    utilization [expr {100.0 * $cell_area / $free_area}]]
}

proc check_utilization {target tolerance} {
  set measured [dict get [placed_utilization] utilization]
  if {abs($measured - $target) > $tolerance} {
    return [list [format "utilization %.2f%% is outside %g +- %g%%" $measured $target $tolerance]]
  }
  return {}
}

# A hard placement blockage and routing obstructions on exactly the given layers
proc check_keep_out {centre size layers} {
  set block [ord::get_db_block]
  lassign $centre x y
  set faults {}
  set found 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] box_x box_y width height
    if {abs($box_x - $x) > 0.01 || abs($box_y - $y) > 0.01} continue
    if {abs($width - $size) > 0.01 || abs($height - $size) > 0.01} continue
    if {[$blockage isSoft]} {
      lappend faults "keep-out placement blockage is soft"
    }
    set found 1
  }
  if {!$found} {
    lappend faults [format "no %g um placement blockage centred at (%.3f, %.3f)" $size $x $y]
  }
  set obstructed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign [box_um $box] box_x box_y width height
    if {abs($box_x - $x) > 0.01 || abs($box_y - $y) > 0.01} continue
    if {abs($width - $size) > 0.01 || abs($height - $size) > 0.01} continue
    lappend obstructed [[$box getTechLayer] getName]
  }
  if {[lsort $obstructed] ne [lsort $layers]} {
    lappend faults "keep-out obstructs {[lsort $obstructed]}, not {[lsort $layers]}"
  }
  return $faults
}

# Every signal pin on one die edge and layer
proc check_pin_edge {edge layer} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set faults {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      lappend faults "[$bterm getName] has no pin"
      continue
    }
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        set on_edge [switch $edge {
          north {expr {[$box yMax] == [$die yMax]}}
          south {expr {[$box yMin] == [$die yMin]}}
          west {expr {[$box xMin] == [$die xMin]}}
          east {expr {[$box xMax] == [$die xMax]}}
        }]
        if {!$on_edge} {
          lappend faults "[$bterm getName] is not on the $edge edge"
        }
        if {[[$box getTechLayer] getName] ne $layer} {
          lappend faults "[$bterm getName] is on [[$box getTechLayer] getName], not $layer"
        }
      }
    }
  }
  return $faults
}

# A pin within tolerance of the middle of its edge
proc check_pin_centred {name tolerance} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return [list "no pin $name"]
  }
  set die [$block getDieArea]
  set offset [expr {[lindex [box_um [[lindex [$bterm getBPins] 0] getBBox]] 0] - [lindex [box_um $die] 0]}]
  if {abs($offset) > $tolerance} {
    return [list [format "%s is %.3f um from the middle of the edge" $name $offset]]
  }
  return {}
}

# Layer of a wire or via shape, a via by its top layer
proc shape_layer {shape} {
  if {![$shape isVia]} {
    return [[$shape getTechLayer] getName]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  return [[$via getTopLayer] getName]
}

# No shape, pin or obstruction above the top routing layer, and no routing allowed there
proc check_top_layer {top_layer} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set used {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        dict set used [shape_layer $box] [$net getName]
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      foreach shape [$wire getShapes] {
        dict set used [shape_layer $shape] [$net getName]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set used [[$box getTechLayer] getName] [$bterm getName]
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    dict set used [[[$obstruction getBBox] getTechLayer] getName] obstruction
  }
  set faults {}
  dict for {layer owner} $used {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      lappend faults "$layer is used by $owner"
    }
  }
  set allowed [$block getMaxRoutingLayer]
  if {$allowed <= 0 || $allowed > $top_level} {
    lappend faults "routing is allowed up to level $allowed, not $top_layer"
  }
  return $faults
}

# Signal pins of an instance in one direction
proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

# Nets from a port back through buffers to the first other driver
proc port_nets {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set nets {}
  while {$net ne "NULL" && [llength $nets] < 16} {
    lappend nets $net
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inputs [signal_iterms [$driver getInst] INPUT]
    if {[llength $inputs] != 1} break
    set net [[lindex $inputs 0] getNet]
  }
  return $nets
}

# The scan flop or chain end that a net reaches through buffers
proc scan_successor {net end_nets} {
  set queue [list $net]
  set seen {}
  while {[llength $queue] && [llength $seen] < 64} {
    set queue [lassign $queue net]
    lappend seen $net
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list flop $inst]
      }
      set outputs [signal_iterms $inst OUTPUT]
      if {[llength $outputs] != 1} continue
      set output_net [[lindex $outputs 0] getNet]
      if {$output_net in $end_nets} {
        return [list end $inst]
      }
      if {[llength [signal_iterms $inst INPUT]] == 1 && $output_net ne "NULL" && $output_net ni $seen} {
        lappend queue $output_net
      }
    }
  }
  return [list broken {}]
}

# Flop names of each chain from its scan_in port to its scan_out port
proc trace_scan_chains {in_ports out_ports} {
  set block [ord::get_db_block]
  set chains {}
  foreach in_port $in_ports out_port $out_ports {
    set end_nets [port_nets $out_port]
    set net [[$block findBTerm $in_port] getNet]
    set chain {}
    while 1 {
      lassign [scan_successor $net $end_nets] kind inst
      if {$kind ne "flop"} break
      lappend chain [$inst getName]
      set net [[$inst findITerm QN] getNet]
    }
    if {$kind eq "broken"} {
      set chain [linsert $chain 0 broken]
    }
    lappend chains $chain
  }
  return $chains
}

# A given number of chains, lengths within one flop, every scan flop in one chain
proc check_scan_chains {in_ports out_ports count} {
  set faults {}
  if {[llength $in_ports] != $count || [llength $out_ports] != $count} {
    lappend faults "[llength $in_ports] scan inputs and [llength $out_ports] scan outputs, not $count"
  }
  set chains [trace_scan_chains $in_ports $out_ports]
  set lengths {}
  set stitched {}
  foreach chain $chains in_port $in_ports {
    if {[lindex $chain 0] eq "broken"} {
      lappend faults "chain from $in_port breaks after [expr {[llength $chain] - 1}] flops"
      set chain [lrange $chain 1 end]
    }
    lappend lengths [llength $chain]
    foreach name $chain {
      dict incr stitched $name
    }
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend faults "chain lengths {$lengths} differ by more than one"
  }
  set flops 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
    incr flops
    set name [$inst getName]
    if {![dict exists $stitched $name]} {
      lappend faults "$name is in no chain"
    } elseif {[dict get $stitched $name] > 1} {
      lappend faults "$name is in [dict get $stitched $name] chains"
    }
  }
  if {!$flops} {
    lappend faults "no scan flops"
  }
  return $faults
}

# Every supply pin on a supply net, and every supply net with a pin
proc check_supply_pins {} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a [$iterm getSigType] net"
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {![llength [$net getBTerms]]} {
      lappend faults "[$net getName] has no pin"
    }
  }
  return $faults
}

# Macros placed, inside the core, in a legal orientation, on the site grid and apart
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set faults {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM COVER}} {
      lappend faults "$name is not placed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    lassign [$inst getLocation] x y
    if {($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight]} {
      lappend faults "$name is off the site grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  return $faults
}

# Endpoints that no clock or delay constrains
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -unconstrained_endpoints -verbose
  set messages [utl::teeStringEnd]
  if {[regexp {(\d+) unconstrained endpoints} $messages -> count]} {
    return [list "$count unconstrained endpoints"]
  }
  return {}
}

# Print each fault and return how many there were
proc report_faults {check faults} {
  foreach fault $faults {
    puts "FAIL $check: $fault"
  }
  if {![llength $faults]} {
    puts "pass $check"
  }
  return [llength $faults]
}

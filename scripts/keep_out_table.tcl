# Monitor keep-out of each tile in the top's coordinates, and what lies over it

set tile_path [expr {[info exists ::env(TILE)] ? $::env(TILE) : "build/ifma_lane/6_final.odb"}]
set top_path [expr {[info exists ::env(TOP)] ? $::env(TOP) : "build/ifma/6_final.odb"}]
set report_path $::env(REPORT)
set blocked_layers {M1 M2 M3 M4}
set lines {}
set failures {}

# Both databases must be in nm, which the positions below assume.
proc um {value} {
  format %.3f [expr {$value / 1000.0}]
}

proc check_units {block path} {
  if {[$block getDbUnitsPerMicron] != 1000} {
    error "cannot run: $path has [$block getDbUnitsPerMicron] units per um, not 1000"
  }
}

proc overlaps {x1 y1 x2 y2 box} {
  lassign $box box_x1 box_y1 box_x2 box_y2
  expr {$x1 < $box_x2 && $x2 > $box_x1 && $y1 < $box_y2 && $y2 > $box_y1}
}

proc via_layers {via} {
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Cells, signal shapes and supply shapes over each box {name box ...} of one block.
# Hardened blocks are left out, since the boxes lie inside them.
proc survey {block boxes} {
  set found [dict create]
  foreach {name box} $boxes {
    foreach kind {cells signal supply} {
      dict set found $name,$kind {}
    }
  }

  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set bbox [$inst getBBox]
    foreach {name box} $boxes {
      if {[overlaps [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax] $box]} {
        dict lappend found $name,cells [$inst getName]
      }
    }
  }

  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set layers [via_layers $via]
        } else {
          set layers [list [[$shape getTechLayer] getName]]
        }
        foreach {name box} $boxes {
          if {[overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $box]} {
            dict lappend found $name,signal [list $layers [$net getName] [$shape xMin] [$shape yMin] \
              [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
  }

  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set layers [via_layers $via]
        } else {
          set layers [list [[$sbox getTechLayer] getName]]
        }
        foreach {name box} $boxes {
          if {[overlaps [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $box]} {
            dict lappend found $name,supply [list $layers [$net getName] [$sbox xMin] [$sbox yMin] \
              [$sbox xMax] [$sbox yMax]]
          }
        }
      }
    }
  }
  return $found
}

# Shapes that touch any of the layers
proc on_layers {shapes layers} {
  set hits {}
  foreach shape $shapes {
    foreach layer [lindex $shape 0] {
      if {$layer in $layers} {
        lappend hits $shape
        break
      }
    }
  }
  return $hits
}

# Signal wires by layer: nets, nets running straight across the box, shapes; then vias
proc signal_lines {shapes box} {
  lassign $box box_x1 box_y1 box_x2 box_y2
  set nets [dict create]
  set through [dict create]
  set vias [dict create]
  foreach shape $shapes {
    lassign $shape layers net x1 y1 x2 y2
    if {[llength $layers] == 2} {
      dict lappend vias [join $layers -] $net
      continue
    }
    dict lappend nets $layers $net
    if {($y1 <= $box_y1 && $y2 >= $box_y2) || ($x1 <= $box_x1 && $x2 >= $box_x2)} {
      dict lappend through $layers $net
    }
  }
  set lines {}
  foreach layer [lsort [dict keys $nets]] {
    set straight [expr {[dict exists $through $layer] ? [llength [lsort -unique [dict get $through $layer]]] : 0}]
    lappend lines [format "  signal %-6s %4d nets, %4d straight across, %4d shapes" $layer \
      [llength [lsort -unique [dict get $nets $layer]]] $straight [llength [dict get $nets $layer]]]
  }
  foreach layers [lsort [dict keys $vias]] {
    lappend lines [format "  signal %-6s %4d vias of %d nets" $layers [llength [dict get $vias $layers]] \
      [llength [lsort -unique [dict get $vias $layers]]]]
  }
  set all [lsort -unique [lmap shape $shapes {lindex $shape 1}]]
  lappend lines "  signal nets over the box on any layer: [llength $all]"
  return $lines
}

# Supply straps by layer and net, as centre lines (x of a vertical strap, y of a
# horizontal one) less the offset given, and counts of supply vias
proc supply_lines {shapes offset_x offset_y} {
  set straps [dict create]
  set vias [dict create]
  foreach shape $shapes {
    lassign $shape layers net x1 y1 x2 y2
    if {[llength $layers] == 2} {
      dict incr vias "[join $layers -] $net"
      continue
    }
    if {$y2 - $y1 > $x2 - $x1} {
      dict lappend straps "$layers $net x" "[um [expr {($x1 + $x2) / 2 - $offset_x}]] ([um [expr {$x2 - $x1}]] wide)"
    } else {
      dict lappend straps "$layers $net y" "[um [expr {($y1 + $y2) / 2 - $offset_y}]] ([um [expr {$y2 - $y1}]] wide)"
    }
  }
  set lines {}
  foreach key [lsort [dict keys $straps]] {
    lappend lines "  supply $key = [join [lsort -real -index 0 [dict get $straps $key]] {, }]"
  }
  foreach key [lsort [dict keys $vias]] {
    lappend lines "  supply vias $key: [dict get $vias $key]"
  }
  return $lines
}

if {[catch {
  foreach path [list $tile_path $top_path] {
    if {![file exists $path]} {
      error "cannot run: missing $path"
    }
  }

  # Tile keep-out
  set tile_db [odb::dbDatabase_create]
  odb::read_db $tile_db $tile_path
  set tile_block [[$tile_db getChip] getBlock]
  check_units $tile_block $tile_path
  set hard [lmap blockage [$tile_block getBlockages] {
    if {[$blockage isSoft] || [$blockage getInstance] ne "NULL"} continue
    set blockage
  }]
  if {[llength $hard] != 1} {
    error "cannot run: $tile_path has [llength $hard] hard placement blockages, not one"
  }
  set bbox [[lindex $hard 0] getBBox]
  set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
  set obstructed {}
  foreach obstruction [$tile_block getObstructions] {
    set obox [$obstruction getBBox]
    if {[list [$obox xMin] [$obox yMin] [$obox xMax] [$obox yMax]] eq $box} {
      lappend obstructed [[$obox getTechLayer] getName]
    }
  }
  foreach layer $blocked_layers {
    if {$layer ni $obstructed} {
      lappend failures "no routing obstruction on $layer over the keep-out"
    }
  }
  lappend lines "Tile keep-out in the tile's frame: [lmap value $box {um $value}] um,\
hard placement blockage, routing obstructions on [lsort $obstructed]"

  set tile_found [survey $tile_block [list keep_out $box]]
  set cells [dict get $tile_found keep_out,cells]
  set low [on_layers [concat [dict get $tile_found keep_out,signal] [dict get $tile_found keep_out,supply]] \
    $blocked_layers]
  lappend lines "  cells [llength $cells], shapes on $blocked_layers (wires, vias, rails) [llength $low]"
  if {[llength $cells]} {
    lappend failures "[llength $cells] tile cells in the keep-out, first [lindex $cells 0]"
  }
  if {[llength $low]} {
    lappend failures "[llength $low] tile shapes on $blocked_layers in the keep-out, first net [lindex $low 0 1]"
  }
  lappend lines {*}[signal_lines [dict get $tile_found keep_out,signal] $box]
  set clocks 0
  foreach name [lsort -unique [lmap shape [dict get $tile_found keep_out,signal] {lindex $shape 1}]] {
    set net [$tile_block findNet $name]
    if {[$net getSigType] eq "CLOCK" || [llength [lsearch -all -exact \
        [lmap iterm [$net getITerms] {[$iterm getMTerm] getSigType}] CLOCK]]} {
      incr clocks
    }
  }
  lappend lines "  clock nets among them: $clocks"
  lappend lines {*}[supply_lines [dict get $tile_found keep_out,supply] 0 0]
  lappend lines ""

  # Boxes in the top's frame
  # A mirrored tile's origin is its upper left corner, so its y runs downwards.
  set top_db [odb::dbDatabase_create]
  odb::read_db $top_db $top_path
  set top_block [[$top_db getChip] getBlock]
  check_units $top_block $top_path
  lassign $box tile_x1 tile_y1 tile_x2 tile_y2
  set boxes {}
  set origins [dict create]
  lappend lines [format "%-8s %-6s %19s %9s %9s %9s %9s   (um)" tile orient "lower-left corner" x1 y1 x2 y2]
  set tiles {}
  foreach inst [$top_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend tiles [list [$inst getName] $inst]
    }
  }
  foreach tile [lsort -dictionary -index 0 $tiles] {
    set inst [lindex $tile 1]
    lassign [$inst getOrigin] origin_x origin_y
    switch [$inst getOrient] {
      R0 {
        set top_box [list [expr {$origin_x + $tile_x1}] [expr {$origin_y + $tile_y1}] \
          [expr {$origin_x + $tile_x2}] [expr {$origin_y + $tile_y2}]]
      }
      MX {
        set top_box [list [expr {$origin_x + $tile_x1}] [expr {$origin_y - $tile_y2}] \
          [expr {$origin_x + $tile_x2}] [expr {$origin_y - $tile_y1}]]
      }
      default {
        error "cannot run: [$inst getName] is placed [$inst getOrient], not R0 or MX"
      }
    }
    lappend boxes [$inst getName] $top_box
    dict set origins [$inst getName] [list $origin_x $origin_y]
    set corner [$inst getBBox]
    lappend lines [format "%-8s %-6s %9s %9s %9s %9s %9s %9s" [$inst getName] [$inst getOrient] \
      [um [$corner xMin]] [um [$corner yMin]] {*}[lmap value $top_box {um $value}]]
  }
  if {[llength $boxes] != 16} {
    error "cannot run: $top_path holds [expr {[llength $boxes] / 2}] tiles, not 8"
  }
  lappend lines ""

  # Top shapes over each box, M7 straps also as x in the tile's frame
  set top_found [survey $top_block $boxes]
  foreach {name top_box} $boxes {
    lappend lines "$name"
    set cells [dict get $top_found $name,cells]
    set signal [dict get $top_found $name,signal]
    lappend lines "  top cells [llength $cells], top signal shapes [llength $signal]"
    if {[llength $signal]} {
      lappend lines {*}[signal_lines $signal $top_box]
    }
    lappend lines {*}[supply_lines [dict get $top_found $name,supply] 0 0]
    set m7 [lsearch -all -inline -index 0 [dict get $top_found $name,supply] M7]
    lappend lines {*}[string map {"supply M7" "tile frame M7"} \
      [supply_lines $m7 [lindex [dict get $origins $name] 0] 0]]
  }
} message]} {
  lappend failures $message
}

# Report
set stream [open $report_path w]
puts $stream "Monitor keep-out: $tile_path in $top_path"
puts $stream "Strap positions are centre lines in um. Counts take every shape that overlaps the box."
puts $stream ""
foreach line $lines {
  puts $stream $line
}
puts $stream ""
if {[llength $failures]} {
  puts $stream "FAIL [join $failures {; }]"
} else {
  puts $stream "PASS the keep-out holds no tile cell and no shape on $blocked_layers"
}
close $stream
puts [exec cat $report_path]
exit [expr {[llength $failures] > 0}]

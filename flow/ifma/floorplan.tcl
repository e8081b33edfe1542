# Top floorplan stage: tiles, pins, taps, scan flops, power grid and spine slices
source flow/lib/design.tcl
source flow/lib/checks.tcl
source flow/lib/reports.tcl

# Netlist and tile views
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $views_dir/$tile.lef
foreach corner {slow fast} {
  read_liberty -corner $corner $views_dir/${tile}_$corner.lib
}
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints

# Placement grid
# Tile origins sit on both the site grid and the M5 track grid, so the tiles' pins land on
# the top's tracks in either orientation.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  if {[set site_master [$library findSite $site]] ne "NULL"} break
}
set row_height [$site_master getHeight]
set site_width [$site_master getWidth]
set m5_pitch [[$tech findLayer M5] getPitch]
set a $site_width
set b $m5_pitch
while {$b != 0} {
  lassign [list $b [expr {$a % $b}]] a b
}
set grid [expr {$site_width * $m5_pitch / $a}]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline from the tile
# The core sits one row inside the die, so the outer rails stay whole.
set tile_master [[ord::get_db] findMaster $tile]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set margin $row_height
set strip [expr {$strip_rows * $row_height}]
set column_pitch [expr {($tile_width + round($channel_limit * $dbu)) / $grid * $grid}]
set channel [expr {$column_pitch - $tile_width}]
if {$channel <= 0 || $column_pitch % $m7_straps_per_column != 0} {
  utl::error FLW 10 "column pitch [microns $column_pitch] um leaves no channel or no whole M7 pitch"
}
set first_column [expr {($margin + $strip + $grid - 1) / $grid * $grid}]
set south_row_y [expr {$margin + $strip}]
set north_row_y [expr {$south_row_y + ($tile_height + $spine_rows * $row_height + $row_height - 1) \
  / $row_height * $row_height}]
set die_width [expr {($first_column + 4 * $column_pitch - $channel / 2 + $site_width - 1) \
  / $site_width * $site_width}]
set die_height [expr {$north_row_y + ($tile_height + $strip + $margin + $row_height - 1) \
  / $row_height * $row_height}]
set spine_low [expr {$south_row_y + $tile_height}]
set spine_high $north_row_y

initialize_floorplan -site $site \
  -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list [microns $margin] [microns $margin] \
    [microns [expr {$die_width - $margin}]] [microns [expr {$die_height - $margin}]]]
source $kit_dir/openRoad/make_tracks.tcl
set_wire_parasitics

# Tiles
# Column c holds element 2c in the south row and 2c+1, mirrored, in the north row, so
# every tile's pin edge faces the spine.
for {set column 0} {$column < 4} {incr column} {
  set x [microns [expr {$first_column + $column * $column_pitch}]]
  place_macro -macro_name u_lane[expr {2 * $column}] -exact -orientation R0 \
    -location [list $x [microns $south_row_y]]
  place_macro -macro_name u_lane[expr {2 * $column + 1}] -exact -orientation MX \
    -location [list $x [microns $north_row_y]]
}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} {
    $instance setPlacementStatus FIRM
  }
}

# Rows and taps
cut_rows -halo_width_x $tile_halo -halo_width_y $tile_halo
tapcell -distance $tap_distance -tapcell_master TAPCELL$cell_suffix -endcap_master TAPCELL$cell_suffix \
  -halo_width_x $tile_halo -halo_width_y $tile_halo

# Pin spreading
# Pins go in the given order along one edge, taking the layers in turn, each on its own
# layer's track nearest to an even spread over the span.
proc spread_pins {names edge low high layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set step [expr {double($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [[ord::get_db_tech] findLayer [lindex $layers [expr {$index % [llength $layers]}]]]
    set tracks [$block findTrackGrid $layer]
    if {$edge eq "west"} {
      lassign [$tracks getGridPatternY 0] origin count pitch
    } else {
      lassign [$tracks getGridPatternX 0] origin count pitch
    }
    set position [expr {$low + ($index + 0.5) * $step}]
    set position [expr {$origin + round(($position - $origin) / $pitch) * $pitch}]
    set width [$layer getWidth]
    set depth [expr {max(4 * $pitch, round([$layer getArea] * $::dbu * $::dbu / $width))}]
    switch $edge {
      south { set location [list $position [expr {$depth / 2}]]; set size [list $width $depth] }
      north { set location [list $position [expr {[$die yMax] - $depth / 2}]]; set size [list $width $depth] }
      west { set location [list [expr {$depth / 2}] $position]; set size [list $depth $width] }
    }
    place_pin -pin_name $name -layer [$layer getName] -placed_status \
      -location [lmap value $location {microns $value}] -pin_size [lmap value $size {microns $value}]
    incr index
  }
}

proc pin_x {instance pin} {
  set box [[[ord::get_db_block] findITerm $instance/$pin] getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# South pins by column
# Each operand and result bit sits under its own column, in the order of the tile pins that
# it feeds or comes from, with the column's two elements side by side.
set buses {
  op_multiplicand issue_multiplicand 52
  op_multiplier issue_multiplier 52
  op_accumulator issue_accumulator 64
  result_data result_data 64
}
for {set column 0} {$column < 4} {incr column} {
  set pins {}
  foreach element [list [expr {2 * $column}] [expr {2 * $column + 1}]] {
    foreach {bus tile_bus width} $buses {
      for {set bit 0} {$bit < 64} {incr bit} {
        set tile_bit [expr {min($bit, $width - 1)}]
        set target [expr {[pin_x u_lane$element $tile_bus\[$tile_bit\]] + $bit - $tile_bit}]
        lappend pins [list $target $element "$bus\[[expr {64 * $element + $bit}]\]"]
      }
    }
  }
  if {$column == 0} {
    foreach name [concat result_valid [lmap bit {0 1 2 3 4 5 6 7} {string cat result_tag\[$bit\]}]] {
      lappend pins [list -1 0 $name]
    }
  }
  set pins [lsort -integer -index 1 $pins]
  set pins [lsort -real -index 0 $pins]
  set low [expr {max(0, $first_column + $column * $column_pitch - $channel / 2)}]
  set high [expr {min($die_width, $first_column + $column * $column_pitch + $tile_width + $channel / 2)}]
  spread_pins [lmap pin $pins {lindex $pin 2}] south $low $high {M3 M5 M7}
}

# West pins
# The clocks sit at the spine's centre line, the handshake south of them and AXI north.
set west_pins {op_valid op_ready op_high op_forward}
foreach bus {op_mask op_tag} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend west_pins $bus\[$bit\]
  }
}
lappend west_pins rst_n scan_en clk axi_clk axi_rst_n
foreach {name width} {
  axi_awvalid 1 axi_awready 1 axi_awaddr 8 axi_wvalid 1 axi_wready 1 axi_wdata 32 axi_wstrb 4
  axi_bvalid 1 axi_bready 1 axi_bresp 2 axi_arvalid 1 axi_arready 1 axi_araddr 8
  axi_rvalid 1 axi_rready 1 axi_rdata 32 axi_rresp 2
} {
  if {$width == 1} {
    lappend west_pins $name
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend west_pins $name\[$bit\]
    }
  }
}
set west_step [expr {8 * [[$tech findLayer M4] getPitch]}]
set clock_index [lsearch $west_pins clk]
set west_low [expr {($spine_low + $spine_high) / 2 - ($clock_index + 0.5) * $west_step}]
spread_pins $west_pins west $west_low [expr {$west_low + [llength $west_pins] * $west_step}] {M4 M6}

# North pins
# Each tile's scan ports sit over its column. The top's clk chains spread along the spine,
# and its axi_clk chain starts at the west end, beside the AXI registers.
set north_pins {}
set span [expr {4 * $column_pitch - $channel}]
for {set element 0} {$element < 8} {incr element} {
  set target [expr {$first_column + $element / 2 * $column_pitch + $tile_width / 2}]
  for {set chain [expr {4 * $element}]} {$chain < 4 * $element + 4} {incr chain} {
    lappend north_pins [list $target scan_in\[$chain\]] [list $target scan_out\[$chain\]]
  }
}
for {set chain 32} {$chain < 47} {incr chain} {
  set target [expr {$first_column + ($chain - 32 + 0.5) * $span / 15}]
  lappend north_pins [list $target scan_in\[$chain\]] [list $target scan_out\[$chain\]]
}
lappend north_pins [list $first_column scan_in\[47\]] [list $first_column scan_out\[47\]]
set north_pins [lsort -real -index 0 $north_pins]
spread_pins [lmap pin $north_pins {lindex $pin 1}] north $first_column [expr {$first_column + $span}] {M5 M7}

source flow/lib/scan_swap.tcl

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps in the top's own rows, as in the tile
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6} {
  lassign $strap($layer) width pitch
  add_pdn_stripe -grid core -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] -offset [expr {$pitch / 4}]
}

# M7 over the tiles
# VDD lands a quarter pitch into every column and VSS three quarters, the same in each tile.
set m7_width 0.544
set m7_pitch [expr {$column_pitch / $m7_straps_per_column}]
set m7_offset [expr {(($first_column + $m7_pitch / 4 - $margin) % $m7_pitch + $m7_pitch) % $m7_pitch}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch [microns $m7_pitch] \
  -spacing [expr {[microns $m7_pitch] / 2 - $m7_width}] -offset [microns $m7_offset]

# M8 and M9 mesh under the bumps
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset [expr {$mesh_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch \
  -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset [expr {$mesh_pitch / 4}]

# Vias
# Above M6 the generated via arrays are too dense for the deck, so their cut pitch is set.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Tile supply pins
define_pdn_grid -name tiles -macro -cells $tile -voltage_domains CORE \
  -halo [list [microns $tile_halo] [microns $tile_halo] [microns $tile_halo] [microns $tile_halo]]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
source flow/lib/power_grid.tcl

# Pins clear of the straps
# The straps of the top's own rows start at the core's edge, a row inside the die, so a pin
# under a strap of its own layer breaks end-of-line spacing there. Such a pin moves along its
# edge to the nearest track two pitches clear of any strap that ends within ten pitches of it.
# The supply pins are the M9 straps themselves and stay: moved 1.2 um, each overlapped the
# other net's strap of the 2.0 um mesh (run top-11).
set straps [dict create]
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      dict lappend straps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      set vertical [expr {[$box getDY] > [$box getDX]}]
      if {$vertical} {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set span [list [$box yMin] [$box yMax]]
      } else {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set span [list [$box xMin] [$box xMax]]
      }
      lappend pins [list [$bterm getName] [$layer getName] $vertical $centre $span [$box getDX] [$box getDY]]
    }
  }
}
set taken [dict create]
foreach pin $pins {
  lassign $pin name layer vertical centre
  dict set taken $layer,$vertical,$centre 1
}
proc pin_is_clear {layer_straps vertical centre span clearance} {
  lassign $span low high
  foreach strap $layer_straps {
    lassign $strap x1 y1 x2 y2
    if {$vertical} {
      set across [list $x1 $x2]
      set along [list $y1 $y2]
    } else {
      set across [list $y1 $y2]
      set along [list $x1 $x2]
    }
    if {[lindex $along 0] > $high + 10 * $clearance || [lindex $along 1] < $low - 10 * $clearance} continue
    set half [expr {([lindex $across 1] - [lindex $across 0]) / 2}]
    set middle [expr {([lindex $across 0] + [lindex $across 1]) / 2}]
    if {abs($centre - $middle) < $half + 2 * $clearance} {
      return 0
    }
  }
  return 1
}
set moved 0
foreach pin $pins {
  lassign $pin name layer vertical centre span width height
  if {![dict exists $straps $layer]} continue
  set tech_layer [$tech findLayer $layer]
  set pitch [$tech_layer getPitch]
  if {[pin_is_clear [dict get $straps $layer] $vertical $centre $span $pitch]} continue
  for {set step 1} {$step < 40} {incr step} {
    set candidate [expr {$centre + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $pitch}]
    if {[dict exists $taken $layer,$vertical,$candidate]} continue
    if {[pin_is_clear [dict get $straps $layer] $vertical $candidate $span $pitch]} break
  }
  if {$step == 40} {
    utl::error FLW 12 "no track clear of the straps for pin $name on $layer"
  }
  lassign $span low high
  set depth_centre [expr {($low + $high) / 2}]
  if {$vertical} {
    set location [list $candidate $depth_centre]
  } else {
    set location [list $depth_centre $candidate]
  }
  place_pin -pin_name $name -layer $layer -placed_status \
    -location [lmap value $location {microns $value}] -pin_size [list [microns $width] [microns $height]]
  dict unset taken $layer,$vertical,$centre
  dict set taken $layer,$vertical,$candidate 1
  incr moved
}
utl::info FLW 13 "Moved $moved pins clear of the straps."

# Spine slices
# Each column's port, skid and issue registers are fenced into the spine between its two
# tiles. Column 0 leaves the spine's west end to the handshake, forwarding and AXI logic.
set fence_low [expr {$spine_low + round($tile_halo * $dbu)}]
set fence_high [expr {$spine_high - round($tile_halo * $dbu)}]
for {set column 0} {$column < 4} {incr column} {
  set left [expr {$first_column + $column * $column_pitch}]
  if {$column == 0} {
    set left [expr {$left + round($west_end_width * $dbu)}]
  }
  set region [odb::dbRegion_create $block column$column]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $fence_low [expr {$first_column + $column * $column_pitch + $tile_width}] $fence_high
  set group [odb::dbGroup_create $region column$column]
  foreach instance [$block getInsts] {
    if {[string first u_column$column/ [$instance getName]] == 0} {
      $group addInst $instance
    }
  }
}

# Floorplan record
set record [open $build_dir/reports/floorplan_top.txt w]
puts $record "tile [microns $tile_width] x [microns $tile_height] um"
puts $record "column pitch [microns $column_pitch] um, channel [microns $channel] um"
puts $record "first column x [microns $first_column] um, tile rows y [microns $south_row_y] and [microns $north_row_y] um"
puts $record "spine [microns [expr {$spine_high - $spine_low}]] um, strips [microns $strip] um inside a [microns $margin] um margin"
puts $record "outline [microns $die_width] x [microns $die_height] um"
puts $record "M7 pitch [microns $m7_pitch] um, landing in every tile at x = [microns [expr {$m7_pitch / 4}]] um (VDD) and [microns [expr {3 * $m7_pitch / 4}]] um (VSS), then every [microns $m7_pitch] um"
close $record
puts [exec cat $build_dir/reports/floorplan_top.txt]

report_floorplan $build_dir/reports/floorplan.txt
save_design 2_floorplan.odb

# Top spare groups
# Groups run along the centre line of each column's spine slice, a slice reaching to the
# middle of the channels beside it. The west end of the spine gets two, the strips south and
# north of each column one each, and the west strip, where the handshake and AXI registers
# sit by their pins, enough to reach every register there.
source flow/lib/spares.tcl
set block [ord::get_db_block]
lassign [lmap value [[$block getCoreArea] ll] {dbu_to_um $value}] core_x1 core_y1
lassign [lmap value [[$block getCoreArea] ur] {dbu_to_um $value}] core_x2 core_y2

# Spine slices from the column fences
set slices {}
foreach region [$block getRegions] {
  if {![string match column* [$region getName]]} continue
  foreach box [$region getBoundaries] {
    lappend slices [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {dbu_to_um $value}]
  }
}
set slices [lsort -real -index 0 $slices]
if {[llength $slices] != 4} {
  utl::error FLW 74 "found [llength $slices] spine slices, expected 4"
}
lassign [lindex $slices 0] spine_west spine_y1 - spine_y2
set spine_y [expr {($spine_y1 + $spine_y2) / 2}]
set channel [expr {[lindex $slices 1 0] - [lindex $slices 0 2]}]

# Tiles
set tile_x {}
set tile_y1 $core_y2
set tile_y2 $core_y1
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend tile_x [list [dbu_to_um [$box xMin]] [dbu_to_um [$box xMax]]]
  set tile_y1 [expr {min($tile_y1, [dbu_to_um [$box yMin]])}]
  set tile_y2 [expr {max($tile_y2, [dbu_to_um [$box yMax]])}]
}
set tile_x [lsort -unique -real -index 0 $tile_x]
set tile_west [lindex $tile_x 0 0]

set targets {}
foreach slice $slices {
  lassign $slice x1 - x2
  set x1 [expr {$x1 == $spine_west ? $x1 : $x1 - $channel / 2}]
  set x2 [expr {min($x2 + $channel / 2, $core_x2)}]
  for {set index 0} {$index < $spare_spine_groups} {incr index} {
    lappend targets [list [expr {$x1 + ($index + 0.5) * ($x2 - $x1) / $spare_spine_groups}] $spine_y]
  }
}

# West end of the spine
foreach share {0.25 0.75} {
  lappend targets [list [expr {$tile_west + $share * ($spine_west - $tile_west)}] $spine_y]
}

# Strips beside the columns
foreach column $tile_x {
  set x [expr {([lindex $column 0] + [lindex $column 1]) / 2}]
  lappend targets [list $x [expr {($core_y1 + $tile_y1) / 2}]] [list $x [expr {($tile_y2 + $core_y2) / 2}]]
}

# West strip, over the span of its registers
set strip_y {}
foreach register [spare_registers] {
  lassign $register inst x y
  if {[dbu_to_um $x] < $tile_west} {
    lappend strip_y [dbu_to_um $y]
  }
}
if {[llength $strip_y]} {
  set strip_y [lsort -real $strip_y]
  set low [lindex $strip_y 0]
  set span [expr {[lindex $strip_y end] - $low}]
  set count [expr {max(1, int(ceil($span / $spare_strip_pitch)))}]
  for {set index 0} {$index < $count} {incr index} {
    lappend targets [list [expr {($core_x1 + $tile_west) / 2}] [expr {$low + ($index + 0.5) * $span / $count}]]
  }
}

spare_groups $targets $build_dir/reports/spares.txt

# Tile spare groups
# The first row stands in the pin-edge band at half its depth, beside the port registers,
# the merge and the forwarding loop's selects. The other rows share the depth below the
# band, and a group that lands on the keep-out takes the nearest free run instead.
source flow/lib/spares.tcl
lassign [lmap value [[[ord::get_db_block] getCoreArea] ll] {dbu_to_um $value}] core_x1 core_y1
lassign [lmap value [[[ord::get_db_block] getCoreArea] ur] {dbu_to_um $value}] core_x2 core_y2
set core_width [expr {$core_x2 - $core_x1}]
set core_depth [expr {$core_y2 - $core_y1}]

set depths [list [expr {$spare_band_depth / 2}]]
for {set row 1} {$row < $spare_rows} {incr row} {
  lappend depths [expr {$spare_band_depth + ($row - 0.5) * ($core_depth - $spare_band_depth) / ($spare_rows - 1)}]
}
set targets {}
foreach depth $depths {
  set y [expr {$pin_edge eq "north" ? $core_y2 - $depth : $core_y1 + $depth}]
  for {set column 0} {$column < $spare_columns} {incr column} {
    lappend targets [list [expr {$core_x1 + ($column + 0.5) * $core_width / $spare_columns}] $y]
  }
}
spare_groups $targets $build_dir/reports/spares.txt

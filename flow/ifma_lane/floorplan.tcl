# Lane tile floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Die and core
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $kit_dir/openRoad/make_tracks.tcl

# Pins on the spine-facing edge
# Buses run west to east in the order that the spine presents them, each from
# bit 0, with the clock pin at the middle of the edge.
set die_width [lindex $die_area 2]
set die_height [lindex $die_area 3]
set track_pitch 0.048
set track_offset 0.012
set west_ports {}
foreach bus $west_pins {
  lappend west_ports {*}[lsort -dictionary [lmap port [get_ports $bus] {get_full_name $port}]]
}
set east_ports {}
foreach bus $east_pins {
  lappend east_ports {*}[lsort -dictionary [lmap port [get_ports $bus] {get_full_name $port}]]
}
set centre_track [expr {round(($die_width / 2 - $track_offset) / $track_pitch)}]
set half_span [expr {$die_width / 2 - $pin_margin}]
set side_pins [expr {max([llength $west_ports], [llength $east_ports])}]
set pin_step [expr {int($half_span / $side_pins / $track_pitch)}]
set pin_y [expr {$die_height - [lindex $pin_size 1] / 2}]
place_pin -pin_name $clock_port -layer $pin_layer -pin_size $pin_size \
  -location [list [expr {$track_offset + $centre_track * $track_pitch}] $pin_y]
set count [llength $west_ports]
foreach port $west_ports {
  set x [expr {$track_offset + ($centre_track - $count * $pin_step) * $track_pitch}]
  place_pin -pin_name $port -layer $pin_layer -pin_size $pin_size -location [list $x $pin_y]
  incr count -1
}
set count 1
foreach port $east_ports {
  set x [expr {$track_offset + ($centre_track + $count * $pin_step) * $track_pitch}]
  place_pin -pin_name $port -layer $pin_layer -pin_size $pin_size -location [list $x $pin_y]
  incr count
}

# Keep-out for the droop and thermal monitor
# Its centre is set from the west side and from the pin edge, which is north.
set keep_out_x [expr {[lindex $keep_out_centre 0] * $die_width}]
set keep_out_y [expr {(1 - [lindex $keep_out_centre 1]) * $die_height}]
set half [expr {$keep_out_size / 2}]
set box {}
foreach value [list [expr {$keep_out_x - $half}] [expr {$keep_out_y - $half}] \
                    [expr {$keep_out_x + $half}] [expr {$keep_out_y + $half}]] {
  lappend box [ord::microns_to_dbu $value]
}
odb::dbBlockage_create $block {*}$box
foreach layer $keep_out_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}

# Rows stop at the keep-out, so that no tap or endcap lands in it.
lassign $box x1 y1 x2 y2
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $y2 || [$row_box yMax] <= $y1} continue
  set row_site [$row getSite]
  set site_width [$row_site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set west [$row_box xMin]
  set east [$row_box xMax]
  set y [$row_box yMin]
  set west_sites [expr {($x1 - $west) / $site_width}]
  set east_sites [expr {($east - $x2) / $site_width}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block ${name}_west $row_site $west $y $orient HORIZONTAL $west_sites $site_width
  odb::dbRow_create $block ${name}_east $row_site [expr {$east - $east_sites * $site_width}] $y \
    $orient HORIZONTAL $east_sites $site_width
}

# Power grid
# VSS and VDD straps alternate every half pitch, and the straps of each net lie
# symmetric about the centre lines, so a tile mirrored about the spine offers
# the top's M7 straps the same landings.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -followpins
set core_width [expr {[lindex $core_area 2] - [lindex $core_area 0]}]
set core_height [expr {[lindex $core_area 3] - [lindex $core_area 1]}]
# The M5 pairs keep a VDD strap 1.1 um west of the keep-out, whose rows end at its edge and
# are fed from one side only. Centring the pairs moved that strap 4.4 um away, and the
# drop there rose to 0.619% (run lane-12).
foreach {layer extent} [list M5 $core_width M6 $core_height] {
  lassign $strap($layer) width pitch
  set straps [expr {int(($extent - $width) / $pitch)}]
  set offset [expr {round(($extent - $straps * $pitch) / 2 * 1000) / 1000.0}]
  add_pdn_stripe -grid tile -layer $layer -width $width -pitch $pitch \
    -spacing [expr {$pitch / 2 - $width}] -offset $offset
}

# VDD straps along the row edges
# The rows between the last VDD strap and the pin edge drew their current
# through M5 alone and dropped 8.6 mV there, twice the drop anywhere else, so a
# VDD strap runs just inside each row edge. The pair keeps the net symmetric.
lassign $strap(M6) width pitch
set edge_inset 0.24
add_pdn_stripe -grid tile -layer M6 -width $width -nets VDD \
  -offset $edge_inset -pitch [expr {$core_height - 2 * $edge_inset}] \
  -number_of_straps 2

# VDD straps along the side edges
# With the M6 edge straps the drop peaked at the north-east corner (4.17 mV, 0.596% against
# 0.6%), where the last M5 VDD strap stood 5.3 um inside the core's edge and the rows drew
# their current through M1 and M2 alone. A VDD strap on M5 runs just inside each side edge.
lassign $strap(M5) width pitch
add_pdn_stripe -grid tile -layer M5 -width $width -nets VDD \
  -offset $edge_inset -pitch [expr {$core_width - 2 * $edge_inset}] \
  -number_of_straps 2
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

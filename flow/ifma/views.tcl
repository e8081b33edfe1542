# Tile abstract and timing model for the top, one corner a session (VIEW_CORNER)
# With several corners loaded, every model would take the slow corner's clock-to-output.
source flow/ifma/setup.tcl
set top_views $views_dir
set tile_views_source $tile_database
set top_threads $threads
set tile_layers {M1 M2 M3 M4 M5 M6}
source flow/$tile/setup.tcl
source flow/lib/libraries.tcl
set_thread_count $top_threads

# One corner
set corner $::env(VIEW_CORNER)
set process [dict get {slow SS fast FF typical TT} $corner]
define_corners $corner
suppress_message STA 1212
foreach lib $liberty_files(slow) {
  read_liberty [string map [list _SS_ _${process}_] $lib]
}
read_db $tile_views_source

# Tile constraints without the clock driver
# The model would count a driving cell on the clock port into every arc, so the clock ports
# are left out of the tile's set_driving_cell.
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell {args} {
  set free_inputs [all_inputs -no_clocks]
  set ports {}
  foreach port [lindex $args end] {
    if {$port in $free_inputs} {
      lappend ports $port
    }
  }
  set_driving_cell_on_all {*}[lrange $args 0 end-1] $ports
}
read_sdc $sdc_file
source $kit_dir/setRC.tcl

# Scratch clock tree
# A tile placed without its tree gets one here, kept out of its database, so that the model
# sees clock latencies like the finished tile's and not clock gates that drive hundreds of
# registers unbuffered (1.7 ns).
set treed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set treed 1
    break
  }
}
if {!$treed} {
  clock_tree_synthesis -root_buf BUFx12$cell_suffix -buf_list BUFx4$cell_suffix -sink_clustering_enable
}
estimate_parasitics -placement

# Timing model
# The model takes the clock pin's latency out of every arc, and with an ideal clock it would
# take it from arcs that never held it, so the clock is propagated.
set_propagated_clock [all_clocks]
write_timing_model -library_name ${tile}_$corner -cell_name $tile $top_views/${tile}_$corner.lib

# Abstract
# The placed tile has no signal wires yet, so every layer that it routes is marked occupied
# and obstructed whole, as it will be once routed.
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach layer $tile_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
      [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  write_abstract_lef -bloat_occupied_layers $top_views/$tile.lef
}

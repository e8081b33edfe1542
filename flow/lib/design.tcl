# OpenROAD session set-up for one level

set block $::env(BLOCK)
set build_dir build/$block
if {[info exists ::env(SETUP)]} {
  source $::env(SETUP)
} else {
  source flow/$block/setup.tcl
}
source flow/lib/libraries.tcl
file mkdir $build_dir/reports

set_thread_count $threads

# Slow and fast corners
define_corners slow fast
# The kit's Liberty puts timing groups on some output pins, which OpenSTA
# reports once for each, so that warning is silenced.
suppress_message STA 1212
foreach corner {slow fast} {
  foreach lib $liberty_files($corner) {
    read_liberty -corner $corner $lib
  }
}

# Read the level's constraints, and stop on any that match nothing
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::sdc_file
  set messages [utl::teeStringEnd]
  set pattern {\[WARNING STA-[0-9]+\][^\n]*(not found|no valid objects|matched)[^\n]*}
  if {[regexp $pattern $messages unmatched]} {
    utl::error FLW 1 "$::sdc_file names nothing: $unmatched"
  }
}

# ASAP7 has one set of wire parasitics, used at both corners
proc set_wire_parasitics {} {
  source $::kit_dir/setRC.tcl
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

proc load_design {database} {
  read_db $::build_dir/$database
  read_constraints
  set_wire_parasitics
}

proc save_design {database} {
  write_db $::build_dir/$database
}

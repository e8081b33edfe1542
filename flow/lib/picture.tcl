# Picture of a level from its database, with its register groups highlighted
# Highlights work only inside a running GUI, so the drawing is handed to
# gui::show, and the display comes from xvfb-run.
source flow/lib/design.tcl
read_db $build_dir/$::env(DATABASE)
set picture place.png
if {[info exists ::env(PICTURE_GROUPS)]} {
  set picture_groups $::env(PICTURE_GROUPS)
} elseif {![info exists picture_groups]} {
  set picture_groups {}
}
if {[info exists ::env(PICTURE)]} {
  set picture $::env(PICTURE)
}

proc draw_picture {} {
  set block [ord::get_db_block]
  set group 0
  foreach pattern $::picture_groups {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        gui::highlight_inst [$inst getName] $group
      }
    }
    incr group
  }
  gui::fit
  save_image -width 400 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Pins false} -display_option {Misc/Instances/Names false} \
    -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
    $::build_dir/reports/$::picture
  gui::hide
}

gui::show draw_picture false

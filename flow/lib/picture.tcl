# Picture of a stage's placement, under an offscreen GUI
source flow/lib/design.tcl
read_db $build_dir/$::env(DATABASE)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/Blockages" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Pins/*" visible true
gui::fit
save_image -width 900 $build_dir/reports/place.png
exit

# Bank layout picture

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set platform_dir $::env(PLATFORM_DIR)

# Read the placed layout
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master [list $tag_master $data_master $check_master] {
  read_lef $platform_dir/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# Show cells, macros, blockages and the M6 straps and bands
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Layers/M6" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Blockages/*" visible true
gui::set_display_controls "Pin Markers" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
save_image -resolution 0.25 $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"

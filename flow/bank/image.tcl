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

# Show cells, macros, the M6 supply straps and the reserved M6 bands
# Coarser than 0.27 um a pixel, the viewer leaves the standard cells out.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 V1 V2 V3 V4 V5} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.27 {*}$hidden $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"

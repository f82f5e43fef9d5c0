# Top layout picture

set platform_dir $::env(PLATFORM_DIR)

# Read the layout with the bank's abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_def $::env(IMAGE_DEF)

# Show the banks, the spine's cells, the pins and the M6 blockages; hide the grid below M7
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.5 {*}$hidden $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"

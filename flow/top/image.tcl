# Top layout picture

set platform_dir $::env(PLATFORM_DIR)

# Read the layout with the bank's abstract
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $::env(BANK_LEF)
read_def $::env(IMAGE_DEF)

# Show the banks, the spine's cells and the M6 blockages over the banks; leave out the grid
set options {}
foreach group {Nets/Power Nets/Ground {Shape Types/Pin Names} Misc/Instances/Blockages} {
  lappend options -display_option [list $group false]
}
# The heat map is the placement density unless IMAGE_HEAT_MAP names another, such as the
# estimated routing congestion (RUDY), which counts the banks' obstructions as full
set heat_map "Placement Density"
if {[info exists ::env(IMAGE_HEAT_MAP)] && $::env(IMAGE_HEAT_MAP) ne ""} {
  set heat_map $::env(IMAGE_HEAT_MAP)
}
lappend options -display_option [list "Heat Maps/$heat_map" true]
save_image -resolution 0.5 {*}$options $::env(IMAGE_FILE)
puts "wrote $::env(IMAGE_FILE)"

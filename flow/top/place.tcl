# Top global placement

source [file join [file dirname [info script]] common.tcl]
load_stage 3_scan

# Check what the placement starts from
check_endpoints {*/SI}
check_banks
check_supplies

route_port_nets

# Place the cells, timing driven, with a site of padding on each side
set_placement_padding -global -left $place_pad_left -right $place_pad_right
global_placement -timing_driven -density $place_density

# Report the estimated timing
estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_place
write_verilog $result_dir/4_place.v

# Bank final database

source [file join [file dirname [info script]] common.tcl]
read_libraries $timing_corners
read_db $result_dir/8_route.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Check the routed layout
check_placement -verbose
check_antennas
global_connect
check_supplies

# Extract and time at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/6_final.spef
foreach view [string tolower $timing_corners] {
  read_spef -corner $view $result_dir/6_final.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
puts "failing hold endpoints: [sta::endpoint_violation_count min]"
report_design_area

save_stage 6_final
check_vt_share 6_final
write_verilog $result_dir/6_final.v

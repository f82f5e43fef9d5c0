# Bank routing

source [file join [file dirname [info script]] common.tcl]
read_libraries $timing_corners
read_db $result_dir/7_clock.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Route M2 to M6, the clock from M4, outside the reserved M6 bands
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment
global_route -congestion_report_file $result_dir/reports/8_congestion.rpt

# Time on global routes and repair there
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 1 > $result_dir/reports/8_global_setup_paths.rpt
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Fill the rows and route in detail
filler_placement $fill_masters
global_connect
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $result_dir/reports/8_route_drc.rpt

# Repair the last misses on extracted parasitics, routing each round again
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $routed_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
drt::check_drc -output_file $result_dir/reports/8_eco_drc.rpt
check_supplies

# Time on extracted parasitics at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/8_route.spef
foreach view [string tolower $timing_corners] {
  read_spef -corner $view $result_dir/8_route.spef
}
report_checks -path_delay max -group_path_count 10 -digits 1 > $result_dir/reports/8_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $result_dir/reports/8_hold_paths.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
puts "failing hold endpoints: [sta::endpoint_violation_count min]"

save_stage 8_route
write_verilog $result_dir/8_route.v

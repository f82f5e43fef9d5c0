# Top routing

source [file join [file dirname [info script]] common.tcl]
read_corner_libraries
read_db $result_dir/7_cts.odb
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

set report_dir $result_dir/reports
file mkdir $report_dir

# Route M2 to M7, the clock from M4; the unreserved M6 over the banks is blocked
hook_quiet_blocks
route_port_nets
route_bank_clock

set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_report_file $report_dir/8_congestion.rpt

# Time on global routes and repair there
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/8_global_setup_paths.rpt
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
set_dont_use $slvt_cells
repair_design
unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
if {$route_hold_buffer_percent > 0} {
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $route_hold_buffer_percent -warn_on_max_buffer_count
  set_dont_use $dont_use
}
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Route in detail
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $report_dir/8_route_drc.rpt -droute_time_limit $route_seconds
check_supplies

write_db $result_dir/8_route_unfilled.odb

# Repair on extracted parasitics, routing again after each round
unset_dont_use $hold_cells
hook_repair_routed $routed_setup_margin $routed_hold_margin $platform_dir/rcx_patterns.rules $bottom_layer $top_layer \
  $routed_repair_rounds $routed_repair_seconds
set_dont_use $dont_use

# Fill the rows after routing: the fillers carry only the rails, which the rows have already
filler_placement $fill_masters
global_connect
check_supplies

save_stage 8_route
write_verilog $result_dir/8_route.v

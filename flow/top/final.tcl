# Top final database

source [file join [file dirname [info script]] common.tcl]
read_corner_libraries
read_db $result_dir/9_eco.odb
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

set report_dir $result_dir/reports
file mkdir $report_dir

# Keep the routed layout as it stands, then mend what detailed routing left on the routing
# stage's layers and check the layout
save_stage 6_final
route_port_nets
route_bank_clock
set_routing_layers -signal $signal_layers -clock $clock_layers
hook_finish_route
check_placement -verbose
check_banks
check_antennas
global_connect
check_supplies

# Save before extraction, which drops the router's patches
save_stage 6_final
write_verilog $result_dir/6_final.v

# Write the top's abstract for the hand-off
file mkdir $result_dir/abstract
write_abstract_lef -bloat_occupied_layers $result_dir/abstract/purlin_l2.lef

# Extract and time at both corners
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $result_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $result_dir/6_final.spef
}
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/6_final_setup_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > $report_dir/6_final_hold_paths.rpt
report_checks -path_delay min -corner SS -group_path_count 20 -digits 1 > $report_dir/6_final_hold_paths_ss.rpt
report_clock_skew > $report_dir/6_final_clock_skew.rpt
# Judge the limits with scan enable and test mode released from the case analysis, which would
# hide the slews of their nets, as sign-off judges every pin
foreach port [list $scan_enable_port test_mode] {
  unset_case_analysis [get_ports $port]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_final_electrical.rpt
set limit_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
set ::clock_tree_built 1
read_constraints
report_worst_slack -max
report_worst_slack -min
report_tns
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
puts "failing hold endpoints: [sta::endpoint_violation_count min]"
report_design_area

# Check the share of SLVT cells
check_vt_share 6_final

# Take the stage back if a pin is over its limits
puts "pins over their slew, capacitance or fanout limits: $limit_violations"
if {$limit_violations > 0} {
  file delete -force $result_dir/6_final.odb $result_dir/6_final.def
  error "6_final has $limit_violations pins over their limits ($report_dir/6_final_electrical.rpt)"
}

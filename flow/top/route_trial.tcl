# Top trial global route

source [file join [file dirname [info script]] common.tcl]
load_stage 6_detail

set report_dir $result_dir/reports
file mkdir $report_dir

# Route globally with the port nets held to their layers, and keep going past congestion
route_port_nets
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion -verbose -congestion_report_file $report_dir/6_route_trial_congestion.rpt

# Report timing on the global routes' parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/6_route_trial_paths.rpt
report_checks -path_delay max -format end -group_path_count 500 > $report_dir/6_route_trial_ends.rpt
report_worst_slack -max
report_tns

# Repair on the global routes' parasitics, as the routing stage will, and report again; nothing is saved
set_dont_use $slvt_cells
repair_design
unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_timing -setup
estimate_parasitics -global_routing
report_checks -path_delay max -format end -group_path_count 500 > $report_dir/6_route_trial_repaired_ends.rpt
puts "after repair on the global routes:"
report_worst_slack -max
report_tns

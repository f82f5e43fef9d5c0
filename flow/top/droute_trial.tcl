# Top trial detailed route

source [file join [file dirname [info script]] common.tcl]
load_stage 6_detail

set report_dir $result_dir/reports
file mkdir $report_dir

# Route the placed top in full as a trial; nothing is saved
route_port_nets
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
detailed_route -output_drc $report_dir/6_droute_trial_drc.rpt -droute_time_limit $trial_route_seconds

# Report timing on the routes' estimate
estimate_parasitics -global_routing
report_worst_slack -max
report_tns

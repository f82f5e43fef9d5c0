# Top clock tree

source [file join [file dirname [info script]] common.tcl]
read_corner_libraries
read_db $result_dir/6_detail.odb
read_constraints
route_port_nets

set report_dir $result_dir/reports
file mkdir $report_dir

# Price clock wires on M5, where the tree is routed
# The platform's clock estimate is 51 ohm/um, against 19 on M5.
set_wire_rc -clock -layer $clock_estimate_layer

# Build the tree
# The tree builder balances each bank's clk pin with the insertion delay of the bank's own
# view, so the pin is driven that much earlier than the top's registers.
clock_tree_synthesis -max_skew $clock_max_skew -root_buf $clock_root_buffer
set_propagated_clock [all_clocks]

# Count the port budgets from the tree's mean arrival
set ::clock_tree_built 1
read_constraints

# Repair setup at SS and hold at SS and FF on the tree
estimate_parasitics -placement
set_dont_use $slvt_cells
repair_design
unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
check_banks
global_connect
check_supplies

# Report the tree and timing at both corners
estimate_parasitics -placement
report_clock_skew > $report_dir/7_clock_skew.rpt
report_clock_latency -include_internal_latency > $report_dir/7_clock_latency.rpt
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/7_setup_paths.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > $report_dir/7_hold_paths.rpt
report_checks -path_delay min -corner SS -format end -group_path_count 200 > $report_dir/7_hold_ends_ss.rpt
report_checks -path_delay min -corner FF -format end -group_path_count 200 > $report_dir/7_hold_ends_ff.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

save_stage 7_cts
write_verilog $result_dir/7_cts.v

# Report the share of SLVT cells
catch {exec tclsh [file join $flow_dir .. .. scripts vt_share] $result_dir/7_cts.def} share
puts $share

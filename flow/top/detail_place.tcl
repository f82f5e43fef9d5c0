# Top repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage 5_stitch

set report_dir $result_dir/reports
file mkdir $report_dir

# Repair slew, load and timing on placement parasitics
hook_quiet_blocks
route_port_nets
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
set_dont_use $slvt_cells
repair_design
unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_timing -setup -setup_margin $setup_margin

# Swap SLVT cells back to their LVT twins, those with the most slack first
limit_slvt

# Mend the slews that the timing repair's new buffers leave
set_dont_use $slvt_cells
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_banks
global_connect
check_supplies

# Report timing at the slow corner and the area
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} -digits 1 > $report_dir/6_setup_paths.rpt
report_checks -path_delay max -format end -group_path_count 500 > $report_dir/6_setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $report_dir/6_hold_paths.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_electrical.rpt

save_stage 6_detail
write_verilog $result_dir/6_detail.v

# Check the share of SLVT cells
check_vt_share 6_detail

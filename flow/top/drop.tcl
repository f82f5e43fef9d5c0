# Top static drop estimate

source [file join [file dirname [info script]] common.tcl]
load_stage 6_detail

set report_dir $result_dir/reports
file mkdir $report_dir

# Give M8 and M9 a resistance and each bank its power
estimate_parasitics -placement
foreach layer {M8 M9} {
  set_layer_rc -layer $layer -resistance $upper_layer_resistance -capacitance 0.15
}
set_power_activity -global -activity 0.1
foreach inst [bank_copies] {
  set_pdnsim_inst_power -inst [$inst getName] -power $bank_power_w
}
report_power > $report_dir/6_drop_power.rpt

# Feed each net at its bump sources and report the drop
# The analysis takes a bank's current at one point of its grid, which overstates the drop there.
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $::env(BUMP_DIR)/$net.vsrc -voltage_file $report_dir/6_drop_$net.csv
}

# Top static drop check

source [file join [file dirname [info script]] common.tcl]
set stage [expr {[info exists ::env(DROP_STAGE)] ? $::env(DROP_STAGE) : "6_final"}]
load_stage $stage

set report_dir $result_dir/reports
file mkdir $report_dir

# Give every layer and cut the sheet and cut resistance of the sign-off's drop analysis
# (ohms a square, ohms a cut), which the technology LEF leaves out
set tech [ord::get_db_tech]
foreach {layer ohms} {
  M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}

# Take each bank's power as the sign-off's power check gave it at the bench's activity,
# and the top's own cells at 10% activity
set bank_power_w 0.0928
set supply_v 0.7
set drop_limit_pct 2.0
estimate_parasitics -placement
set_power_activity -global -activity 0.1
foreach inst [bank_copies] {
  set_pdnsim_inst_power -inst [$inst getName] -power $bank_power_w
}
report_power > $report_dir/${stage}_drop_power.rpt

# Feed each net at its bump sources; the analysis spreads a bank's current over the
# nodes of its M6 supply pins, as the bank's own grid draws it along them
set failed {}
set summary [open $report_dir/${stage}_drop.rpt w]
foreach net {VDD VSS} {
  set csv $report_dir/${stage}_drop_$net.csv
  analyze_power_grid -net $net -vsrc $::env(BUMP_DIR)/$net.vsrc -voltage_file $csv

  # Find the node furthest from its rail's voltage
  set rail [expr {$net eq "VDD" ? $supply_v : 0.0}]
  set worst -1.0
  set handle [open $csv]
  gets $handle
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] instance - layer x y volts
    set drop [expr {abs($rail - $volts)}]
    if {$drop > $worst} {
      set worst $drop
      set where "$instance ($x, $y)"
    }
  }
  close $handle
  if {$worst < 0} {
    error "no node in $csv"
  }
  set percent [expr {100.0 * $worst / $supply_v}]
  set verdict [expr {$percent <= $drop_limit_pct ? "pass" : "FAIL"}]
  set line [format "%s %.2f mV %.3f%% (at most %.1f%%) at %s %s" $net [expr {1000 * $worst}] $percent $drop_limit_pct $where $verdict]
  puts $line
  puts $summary $line
  if {$verdict ne "pass"} {
    lappend failed $net
  }
}
close $summary
if {[llength $failed]} {
  error "static drop over $drop_limit_pct% on [join $failed { and }]"
}

# Top timing with the bank's own view

source [file join [file dirname [info script]] common.tcl]
load_stage 6_detail

set report_dir $result_dir/reports
file mkdir $report_dir

# Report timing at the slow corner on placement parasitics
route_port_nets
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 40 -fields {slew cap fanout} -digits 1 > $report_dir/6_view_setup_paths.rpt
report_checks -path_delay max -format end -group_path_count 500 > $report_dir/6_view_setup_ends.rpt

# Report each bank input's arrival against its budget
set period [get_property [get_clocks $clock_port] period]
set due [expr {$bank_input_share * $period}]
set late {}
set worst 1e9
foreach inst [bank_copies] {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set arrival [get_property $pin arrival_max]
    if {$arrival eq "" || [get_full_name $pin] eq "[$inst getName]/$clock_port"} {
      continue
    }
    set worst [expr {min($worst, $due - $arrival)}]
    if {$arrival > $due} {
      lappend late [format "%s %.1f" [get_full_name $pin] $arrival]
    }
  }
}

sta::redirect_string_begin
report_worst_slack -max -digits 1
report_tns -digits 1
set totals [sta::redirect_string_end]

set summary [open $report_dir/6_view_summary.txt w]
puts $summary "with the bank's own timing view:"
puts -nonewline $summary $totals
puts $summary [format "bank inputs due at %.1f ps: %d late, worst margin %.1f ps" $due [llength $late] $worst]
foreach entry [lrange [lsort -real -decreasing -index 1 $late] 0 19] {
  puts $summary "  $entry"
}
close $summary
puts [read [open $report_dir/6_view_summary.txt]]

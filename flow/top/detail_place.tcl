# Top repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage 5_stitch

set report_dir $result_dir/reports
file mkdir $report_dir

# Repair slew, load and timing on placement parasitics
route_port_nets
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
set_dont_use $slvt_cells
repair_design
unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_timing -setup -setup_margin $setup_margin

# Swap SLVT cells back to their LVT twins, those with the most slack first
# The setup repair takes SLVT wherever it gains a little; the level must stay under the
# specification's share, and the clock tree and hold repair still add cells later.
proc slvt_count {} {
  set total 0
  set slvt {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr total
    if {$flavour eq "SL"} {
      lappend slvt $inst
    }
  }
  return [list $total $slvt]
}
lassign [slvt_count] total slvt
set excess [expr {[llength $slvt] - int($total * $slvt_share_target / 100.0)}]
puts [format "SLVT after the setup repair: %d of %d cells (%.1f%%)" [llength $slvt] $total [expr {100.0 * [llength $slvt] / $total}]]
set ranked {}
foreach inst $slvt {
  set slack 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        set slack [expr {min($slack, [get_property $pin slack_max])}]
      }
    }
  }
  lappend ranked [list $slack $inst]
}
set swapped 0
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  lassign $entry slack inst
  if {$swapped >= $excess || $slack < $slvt_slack_margin} {
    break
  }
  set twin [regsub {_SL$} [[$inst getMaster] getName] _L]
  replace_cell [get_cells [$inst getName]] [get_lib_cells */$twin]
  incr swapped
}
puts "swapped $swapped SLVT cells with more than $slvt_slack_margin ps of slack to LVT"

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

# Report the share of SLVT cells
catch {exec tclsh [file join $flow_dir .. .. scripts vt_share] $result_dir/6_detail.def} share
puts $share

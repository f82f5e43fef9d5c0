# Bank clock tree and hold repair

source [file join [file dirname [info script]] common.tcl]
read_libraries $timing_corners
read_db $result_dir/6_detail.odb
read_constraints

set block [ord::get_db_block]

# Price clock wires on M5, where the tree is routed
set_wire_rc -clock -layer $clock_rc_layer

# Take the SRAM clock pins off the clock net
# The tree builder would balance the macros on a tree of their own; they are hung on the
# register tree afterwards instead.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm $macro_clock_pin]
    lappend macro_clocks [list $inst [$iterm getNet]]
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable

# Hang each SRAM clock pin on the input of the nearest leaf buffer of the register tree
# The macro is then clocked one buffer ahead of the registers that drive it, which adds
# that much hold margin at its inputs and setup margin on its read paths.
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set drives_flops 0
  foreach load [[$output getNet] getITerms] {
    if {[regexp {^SDFH} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
      set drives_flops 1
      break
    }
  }
  if {$drives_flops} {
    lappend leaves [list [$input getNet] {*}[$inst getLocation]]
  }
}
puts "[llength $leaves] leaf buffers on the register tree"
foreach entry $macro_clocks {
  lassign $entry inst net
  set iterm [$inst findITerm $macro_clock_pin]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "%s clocked from %s, %.1f um away" [$inst getName] [$best getName] [um $best_distance]]
}

# Time on the propagated tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew

# Repair hold at both corners, then setup
repair_timing -hold -hold_margin $hold_margin
repair_timing -setup
detailed_placement
check_placement -verbose
global_connect
check_supplies

# Report timing at both corners
estimate_parasitics -placement
set report_dir $result_dir/reports
report_checks -path_delay max -group_path_count 10 -digits 1 > $report_dir/7_setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/7_hold_paths.rpt
foreach view [string tolower $timing_corners] {
  puts "corner $view"
  report_checks -path_delay max -corner $view -format end -group_path_count 1
  report_checks -path_delay min -corner $view -format end -group_path_count 1
}
report_worst_slack -max
report_worst_slack -min
report_tns
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
puts "failing hold endpoints: [sta::endpoint_violation_count min]"
report_design_area
report_vt_share

save_stage 7_clock
write_verilog $result_dir/7_clock.v

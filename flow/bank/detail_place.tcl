# Bank repair and detailed placement

source [file join [file dirname [info script]] common.tcl]
load_stage 5_stitch

set report_dir $result_dir/reports
file mkdir $report_dir

# Put a small buffer behind every input pin and keep it through repair
# The broadcast buses reach all eight banks, so the top drives eight copies of each input's
# load; a buffer at the pin hides the bank's wire and fanout behind one small input. Inputs
# that global placement already buffered keep their buffer, moved to the pin at the small size.
buffer_ports -inputs -buffer_cell $port_buffer_master
set port_buffers {}
foreach port [get_ports -filter "direction == input"] {
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]
  if {[llength $loads] != 1} {
    continue
  }
  set cell [get_cells -of_objects $loads]
  if {![string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
    continue
  }
  replace_cell $cell [get_lib_cells */$port_buffer_master]
  set pin_box [lindex [[[ord::get_db_block] findBTerm [get_full_name $port]] getBPins] 0]
  set pin_x [[$pin_box getBBox] xMin]
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  $inst setLocation $pin_x [dbu [expr {$bank_height - $core_top_margin - 0.27}]]
  lappend port_buffers $cell
}
set_dont_touch $port_buffers
puts "[llength $port_buffers] input pins buffered"

# Repair slew, load and timing on placement parasitics
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup

# Move cells with spare slack from SLVT to LVT
# Repair reaches for SLVT freely, and the specification allows 28% of the cells. Cells are taken
# from the most slack down, and each swap stays only if its own worst slack keeps the margin.
set slvt_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(.*)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} {
    lappend slvt_cells [list $inst $base [cell_slack $inst]]
  }
}
set allowed [expr {int($slvt_share_target / 100.0 * [logic_cell_count])}]
set excess [expr {[llength $slvt_cells] - $allowed}]
set swapped 0
set kept 0
foreach entry [lsort -real -decreasing -index 2 $slvt_cells] {
  lassign $entry inst base slack
  if {$swapped >= $excess || $slack < $vt_swap_margin} {
    break
  }
  set lvt [get_lib_cells -quiet */${base}_ASAP7_75t_L]
  if {$lvt eq ""} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set slvt [get_lib_cells -of_objects $cell]
  replace_cell $cell $lvt
  if {[cell_slack $inst] < $vt_swap_margin} {
    replace_cell $cell $slvt
    incr kept
  } else {
    incr swapped
  }
}
puts "moved $swapped cells from SLVT to LVT, kept $kept that would lose the margin"
unset_dont_touch $port_buffers

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies

# Report timing at the slow corner and the area
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/6_setup_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 > $report_dir/6_setup_ends.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
puts "failing setup endpoints: [sta::endpoint_violation_count max]"
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/6_electrical.rpt

save_stage 6_detail
check_vt_share 6_detail
write_verilog $result_dir/6_detail.v

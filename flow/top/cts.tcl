# Top clock tree

source [file join [file dirname [info script]] common.tcl]
read_corner_libraries
read_db $result_dir/6_detail.odb
read_constraints
hook_quiet_blocks
route_port_nets

set block [ord::get_db_block]
set report_dir $result_dir/reports
file mkdir $report_dir

# Price clock wires on M5, where the tree is routed
# The platform's clock estimate is 51 ohm/um, against 19 on M5.
set_wire_rc -clock -layer $clock_estimate_layer

# Take the banks' clock pins off the clock net
# Left on it, the tree builder balances the top's registers against the bank's longest
# insertion and reaches the pins through five levels, which put the top's registers at
# about 850 ps. The banks get a branch of their own below.
set bank_clock_pins {}
foreach inst [bank_copies] {
  set iterm [$inst findITerm $clock_port]
  lappend bank_clock_pins $iterm
  $iterm disconnect
}

# Build the top's tree
# Copies of the clock gates let each copy drive a local cluster: one gate of a half
# station's queue entry clocks 270 flops along the whole port, and its subtree had
# five levels behind the gate.
clock_tree_synthesis -max_skew $clock_max_skew -root_buf $clock_root_buffer -clone_clock_gates
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Find the tree's root, the one cell that the clock port drives
set clock_net [[$block findBTerm $clock_port] getNet]
set root_loads [$clock_net getITerms]
if {[llength $root_loads] != 1} {
  error "expected one cell on the clock port's net, found [llength $root_loads]"
}
set root [[lindex $root_loads 0] getInst]
set root_out [[$root findITerm Y] getNet]
puts "tree root [$root getName] ([[$root getMaster] getName])"
if {[[$root getMaster] getName] ne $clock_root_buffer} {
  error "the tree's root is [[$root getMaster] getName], not $clock_root_buffer"
}

# Branch to the banks: a trunk beside the root and a chain of repeaters along the spine
# each way, whose nearest repeater drives a column buffer for the south and north copy
# Wires of over about 100 um cost more than a repeater here, at 12 to 19 ohm/um.
set spine_y [expr {[tcl::mathop::+ {*}[lmap row [$block getRows] {um [[$row getBBox] yMin]}]] / [llength [$block getRows]]}]
set trunk_x [um [[$root getBBox] xMin]]
set bank_trunk [add_clock_buffer $bank_trunk_buffer clkbuf_banks_trunk $trunk_x $spine_y $root_out]
set column_nets {}
foreach iterm [lrange $bank_clock_pins 0 3] column {0 1 2 3} {
  set x [um [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]]
  set span [expr {$x - $trunk_x}]
  set hops [expr {int(ceil(abs($span) / $bank_repeater_distance))}]
  set net $bank_trunk
  for {set hop 1} {$hop < $hops} {incr hop} {
    set name clkbuf_banks_repeater${column}_$hop
    set net [add_clock_buffer $bank_trunk_buffer $name [expr {$trunk_x + $span * $hop / $hops}] $spine_y $net]
  }
  lappend column_nets [add_clock_buffer $bank_column_buffer clkbuf_banks_column$column $x $spine_y $net]
}
foreach iterm $bank_clock_pins inst [bank_copies] {
  regexp {([0-9]+)$} [$inst getName] -> number
  $iterm connect [lindex $column_nets [expr {$number % 4}]]
}

route_bank_clock

# Route globally, so that the balance below sees the clock wires on their own layers
# Placement estimates put the top's registers 85 ps earlier against the banks than the
# global routes do.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -allow_congestion
estimate_parasitics -global_routing

# Delay the top's tree or a bank column until every bank's mean register meets the top's
# mean register; each step puts one buffer behind the root's output or a column buffer
set balance_step 0
proc balance_clocks {} {
  global root_out column_nets balance_step clock_balance_steps clock_balance_tolerance clock_delay_buffer
  for {set round 0} {$round < $clock_balance_steps} {incr round} {
    lassign [clock_arrivals] top banks
    puts [format "clock balance %d: top registers %.1f ps, bank registers %s" $balance_step $top \
      [join [lmap value $banks {format %.1f $value}] " "]]
    set latest [tcl::mathfunc::max $top {*}$banks]
    set changed 0
    global_route -start_incremental
    if {$latest - $top > $clock_balance_tolerance} {
      set root_out [delay_net $root_out $clock_delay_buffer clkbuf_top_delay$balance_step clkbuf_banks_trunk]
      incr changed
    }
    foreach column {0 1 2 3} {
      set early [expr {$latest - min([lindex $banks $column], [lindex $banks [expr {$column + 4}]])}]
      if {$early > $clock_balance_tolerance} {
        set net [delay_net [lindex $column_nets $column] $clock_delay_buffer clkbuf_banks_delay${column}_$balance_step]
        lset column_nets $column $net
        incr changed
      }
    }
    incr balance_step
    route_bank_clock
    global_route -end_incremental
    estimate_parasitics -global_routing
    if {!$changed} {
      break
    }
  }
  if {$changed} {
    error "the banks' registers and the top's stay more than $clock_balance_tolerance ps apart"
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkbuf_banks_* [$inst getName]] || [string match clkbuf_top_delay* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
balance_clocks

# Count the port budgets from the tree's mean arrival
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints

# Repair setup at SS on the global routes' parasitics, keeping the tree as it stands
estimate_parasitics -global_routing
global_route -start_incremental
set_dont_use $slvt_cells
repair_design
unset_dont_use $slvt_cells
set_dont_use $dont_use
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
limit_slvt
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Balance again after the repair, then repair hold at SS and FF
balance_clocks
if {$hold_buffer_percent > 0} {
  global_route -start_incremental
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent -warn_on_max_buffer_count
  set_dont_use $dont_use
  limit_slvt
  detailed_placement
  global_route -end_incremental
}
check_placement -verbose
check_banks
global_connect
check_supplies

# Report the tree and timing at both corners
estimate_parasitics -global_routing
lassign [clock_arrivals] top banks
puts [format "clock balance: top registers %.1f ps, bank registers %s" $top [join [lmap value $banks {format %.1f $value}] " "]]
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

# Check the share of SLVT cells
check_vt_share 7_cts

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

# Build the register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Time on the propagated tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Follow a clock net up to the clock port through buffers and inverters
# Returns the number of inverters on the way, or -1 where a clock gate or other cell stands
# in the way: a macro clocked from behind a gate would see a gated clock.
proc inversions_to_root {net} {
  set count 0
  while {[$net getBTerms] eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName] -> kind]} {
      return -1
    }
    if {$kind eq "INV"} {
      incr count
    }
    set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
  return $count
}

# Find the mean clock arrival of the registers
set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[regexp {^SDFH|^DFF} [get_property [$pin instance] ref_name]]} {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set macro_target [expr {$mean_arrival - $macro_clock_lead}]
puts [format "mean register clock arrival %.1f ps, macro clocks aimed at %.1f ps" $mean_arrival $macro_target]

# Gather the pins of the ungated tree that carry the clock in its own sense
# Each is a place where a macro's buffer can join the tree, with the clock's arrival there.
set taps {}
foreach inst [$block getInsts] {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output eq "" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  set net [$output getNet]
  set inversions [inversions_to_root $net]
  if {$inversions < 0 || $inversions % 2 != 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend taps [list $net {*}[lrange [$iterm getAvgXY] 1 2] [get_property $pin arrival_max_rise]]
    }
  }
}
puts "[llength $taps] places on the ungated tree"

# Rank the places within reach by how near their arrival, with the buffer and the wire to it,
# comes to the aim
# Long wires to the macro are timed far off by the placement estimate, so only near places count,
# the reach growing until some are found.
proc rank_taps {x y {offset 0}} {
  global taps macro_target macro_buffer_delay clock_wire_delay macro_tap_reach
  set ranked {}
  for {set reach $macro_tap_reach} {[llength $ranked] < 3} {set reach [expr {$reach * 1.5}]} {
    set ranked [rank_within $x $y $offset $reach]
  }
  return $ranked
}
proc rank_within {x y offset reach} {
  global taps macro_target macro_buffer_delay clock_wire_delay
  set ranked {}
  foreach tap $taps {
    lassign $tap net tap_x tap_y arrival
    set distance [um [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    if {$distance > $reach} {
      continue
    }
    set estimate [expr {$arrival + $macro_buffer_delay + $clock_wire_delay * $distance + $offset}]
    lappend ranked [list $net [expr {abs($estimate - $macro_target) + 0.2 * $clock_wire_delay * $distance}] $estimate $tap_x $tap_y]
  }
  return [lmap entry [lsort -real -index 1 $ranked] {lreplace $entry 1 1}]
}

# Give each SRAM its own clock buffer, fed from the ungated tree
# The buffer stands at its tap and drives the wire to the macro, so that neither the macro's
# 25 fF nor that wire loads the register tree.
set macro_buffers {}
foreach inst [by_index [lmap entry $macro_clocks {lindex $entry 0}]] {
  set iterm [$inst findITerm $macro_clock_pin]
  lassign [$iterm getAvgXY] found x y
  set first [lindex [rank_taps $x $y] 0]
  $iterm connect [lindex $first 0]
  set name [string map {. _} [$inst getName]]
  set buffer [get_full_name [insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins [$inst getName]/$macro_clock_pin] \
    -location [list [um [lindex $first 2]] [um [lindex $first 3]]] -buffer_name ${name}_clock -net_name ${name}_clock]]
  [$iterm getNet] setSigType CLOCK
  lappend macro_buffers [list $inst $buffer $x $y [lindex $first 1]]
}
detailed_placement
estimate_parasitics -placement

# Feed each buffer from the best of the first few places and buffer sizes, as the timer sees them
# The ranking is corrected first by how far the first place's estimate was off. Places up to
# twice as far are tried only where no near one comes within the tolerance. A second pass sees
# every other buffer in place, since buffers that share a tap load it.
set trials {}
foreach entry $macro_buffers {
  lassign $entry inst buffer x y estimate
  set offset [expr {[get_property [get_pins [$inst getName]/$macro_clock_pin] arrival_max_rise] - $estimate}]
  set candidates [lrange [rank_taps $x $y $offset] 0 [expr {$macro_clock_tries - 1}]]
  set farther [lrange [rank_within $x $y $offset [expr {2 * $macro_tap_reach}]] 0 [expr {$macro_clock_tries - 1}]]
  set input [lindex [lmap iterm [[$block findInst $buffer] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
  lappend trials [list $inst $input $candidates $farther]
}
foreach pass {1 2} {
  foreach trial $trials {
    lassign $trial inst input candidates farther
    set buffer [$input getInst]
    set best ""
    set best_miss 1e9
    set places [concat $candidates $farther]
    for {set index 0} {$index < [llength $places]} {incr index} {
      if {$index >= [llength $candidates] && $best_miss <= $macro_clock_tolerance} {
        break
      }
      lassign [lindex $places $index] net estimate tap_x tap_y
      $input disconnect
      $input connect $net
      $buffer setLocation $tap_x $tap_y
      foreach master $macro_clock_buffers {
        $buffer swapMaster [[ord::get_db] findMaster $master]
        estimate_parasitics -placement
        set miss [expr {abs([get_property [get_pins [$inst getName]/$macro_clock_pin] arrival_max_rise] - $macro_target)}]
        if {$miss < $best_miss} {
          set best [list $net $master $tap_x $tap_y]
          set best_miss $miss
        }
      }
    }
    $input disconnect
    $input connect [lindex $best 0]
    $buffer swapMaster [[ord::get_db] findMaster [lindex $best 1]]
    $buffer setLocation {*}[lrange $best 2 3]
  }
}
detailed_placement
foreach trial $trials {
  lassign $trial inst input
  puts "[$inst getName] clocked from [[$input getNet] getName] by [[[$input getInst] getMaster] getName]"
}
estimate_parasitics -placement

# Report the macro clocks against the registers
foreach entry $macro_clocks {
  set name [[lindex $entry 0] getName]
  set arrival [get_property [get_pins $name/$macro_clock_pin] arrival_max_rise]
  puts [format "%s clock at %.1f ps, %.1f ps ahead of the mean register" $name $arrival [expr {$mean_arrival - $arrival}]]
}
report_clock_skew

# Keep the tree as built through the repairs
# Repair would otherwise resize and move tree cells to spend skew on data paths; the port
# registers must stay near the mean arrival that the bank's budgets count from.
set tree_cells {}
set tree_nets {}
foreach inst [$block getInsts] {
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
    lappend tree_cells [$inst getName]
    lappend tree_nets [[$output getNet] getName]
  }
}
set_dont_touch [concat [get_cells $tree_cells] [get_nets $tree_nets]]
puts "[llength $tree_cells] tree cells kept"

# Keep every input pin's net as it is, with its buffer at the pin
# Repairs would otherwise put hold buffers ahead of the pin buffer or move it off the pin, and
# the top drives each broadcast input into eight banks.
set pin_nets {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] in [list $clock_port $scan_enable_port]} {
    continue
  }
  lappend pin_nets [get_nets -of_objects $port]
}
set_dont_touch $pin_nets
puts "[llength $pin_nets] input pin nets kept"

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

save_stage 7_clock
check_vt_share 7_clock
write_verilog $result_dir/7_clock.v

# Top ECO on the routed layout

source [file join [file dirname [info script]] common.tcl]

# Settings of the ECO
# Sign-off reads the banks' clock branch, long M6 and M7 wires, about 30 ps later than the
# flow's extraction does; the balance below allows for it. Each delay buffer adds about 22 ps
# at SS (five behind the root added 111.6 ps, one before a column 23.5 ps).
set eco_delay_step 22.0
set eco_branch_allowance 30.0
# A column early by less than this share of a delay buffer is brought level by a weaker
# column driver, chosen from these, strongest first, within a slew at the bank pins
set eco_column_share 0.75
set eco_column_drivers {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
set eco_column_slew 80.0
set port_buffer_master BUFx4_ASAP7_75t_R
set eco_route_seconds 1800
# Sign-off read setup 24 ps and hold 16 ps worse than this extraction on the long input
# and scan paths of the layout before, so both margins cover that
set eco_setup_margin 25
set eco_hold_margin 25
set eco_repair_rounds 8
set eco_repair_seconds 2400
set eco_hold_ladder {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set eco_output_share 0.3
# Bank outputs are buffered from this margin before their budget: this stage reads the banks'
# mean about 26 ps later than flat timing does, and a margin of 20 left five outputs up to
# 5.8 ps late there
set eco_output_margin 35.0
set pin_buffer_master BUFx6f_ASAP7_75t_R
# Output ports of the core and mesh ports (port_nets) whose setup slack is under this margin
# get a strong driver
set eco_port_margin 60.0
set eco_port_drivers {BUF BUFx12f INV INVx11}
# An input port net whose slew at a first cell reads over this at SS gets the wide rule
set eco_port_slew 200.0
# The modes' case analysis holds scan enable and test mode still, and the timer then gives their
# nets no slew past the first cell, so no repair or report of the modes sees those pins, while
# sign-off judges their slews. The slew repairs and checks release both ports. The routed
# repair left an HB1xp67 driving 58 um of the test_mode net, which sign-off read at 0.346 ns
# against the 0.32 ns limit where this stage read no slew at all; released, this extraction
# reads that pin at 0.411 ns. The released repair keeps this share of each limit in hand.
set held_ports [list $scan_enable_port test_mode]
set eco_slew_margin 10
# Flat timing holds each functional bank input, read at the top's cell that drives it at FF, to
# no earlier than 20 ps after the mean clock arrival of all registers of both levels. The budget
# view of the repairs holds the bank pin instead, so an input whose driver stands some 75 um
# from the pin met the view by 28 ps and missed flat timing by 7 ps. This stage reads each
# input where flat timing does, against that bound and this margin, and puts a buffer next to
# the pin of each early one, so that the input's driver comes after the wire. Its mean counts
# each bank's registers at the middle of the bank view's shortest and longest clock path, which
# lies about 5 ps after their true mean, so the bound errs late.
set eco_early_bound 20.0
set eco_early_margin 3.0
set eco_early_buffer BUFx2_ASAP7_75t_R
# Passes of slew repair and input buffers after the routed repair, each with its own short repair
set eco_finish_passes 3
set eco_finish_rounds 2

read_corner_libraries
read_db $result_dir/8_route.odb
read_constraints
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints
hook_quiet_blocks

set block [ord::get_db_block]
set report_dir $result_dir/reports
file mkdir $report_dir
set rules $platform_dir/rcx_patterns.rules
lassign [split $signal_layers -] bottom_layer top_layer

# Extract the layout and time it at both corners
proc time_extracted {name} {
  global rules report_dir
  extract_parasitics -ext_model_file $rules
  write_spef $report_dir/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $report_dir/$name.spef
  }
  puts "$name:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  puts "$name: failing setup endpoints [sta::endpoint_violation_count max], hold [sta::endpoint_violation_count min]"
}

# Count the pins over their slew, capacitance or fanout limits with the held ports released
# Restores the modes' constraints afterwards.
proc limit_violations {} {
  global held_ports
  foreach port $held_ports {
    unset_case_analysis [get_ports $port]
  }
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
  if {$count > 0} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  set ::clock_tree_built 1
  read_constraints
  return $count
}

# Repair slews and loads with the held ports released, the SLVT cells kept out
proc repair_released {args} {
  global held_ports slvt_cells dont_use
  foreach port $held_ports {
    unset_case_analysis [get_ports $port]
  }
  set_dont_use $slvt_cells
  repair_design {*}$args
  set_dont_use $dont_use
  set ::clock_tree_built 1
  read_constraints
}

# Read a pin's clock arrival at FF, midway between early and late, as flat timing does
proc ff_clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -scene FF -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at FF at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

# Count the bank's registers, flops and latches, in its routed netlist
proc bank_register_count {} {
  set file [open $::env(BANK_NETLIST)]
  set count 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*(DFF|SDF|DHL|DLL)[A-Za-z0-9]*_ASAP7_75t_[A-Z]+\s} $line]} {
      incr count
    }
  }
  close $file
  if {$count == 0} {
    error "no registers in $::env(BANK_NETLIST)"
  }
  return $count
}

# The mean clock arrival at FF over the registers of both levels, as flat timing takes it
# The top's registers are read one by one, without the banks and clock gates; each bank copy's
# registers count at its pin's arrival and the middle of its view's clock paths at the pin's slew.
proc flat_mean_ff {} {
  global bank_register_count
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match u_bank* [get_full_name $pin]] || [string match ICG* $master]} {
      continue
    }
    set sum [expr {$sum + [ff_clock_arrival $pin]}]
    incr count
  }
  set banks 0.0
  foreach inst [bank_copies] {
    set pin [get_pins [$inst getName]/clk]
    sta::redirect_string_begin
    report_slews -scenes FF -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^\s*(-?[0-9.]+):(-?[0-9.]+)} $text -> least slew]} {
      error "no rising slew at FF at [get_full_name $pin]"
    }
    set banks [expr {$banks + [ff_clock_arrival $pin] + [bank_insertion $::env(BANK_FF_LIB) $slew]}]
  }
  set copies [llength [bank_copies]]
  return [expr {($sum + $bank_register_count * $banks) / ($count + $copies * $bank_register_count)}]
}

# Find the functional bank inputs whose driver at FF is earlier than the bound plus the margin
# Returns the bank pins with the driver's earliest arrival.
proc early_bank_inputs {bound} {
  set early {}
  foreach inst [bank_copies] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set port [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"
          || $port eq "clk" || [string match scan_in* $port]} {
        continue
      }
      set first ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          set arrival [get_property [get_pins "[[$other getInst] getName]/[[$other getMTerm] getName]"] arrival_min]
          if {[string is double -strict $arrival] && ($first eq "" || $arrival < $first)} {
            set first $arrival
          }
        }
      }
      if {$first ne "" && $first < $bound} {
        lappend early [list $iterm $first]
      }
    }
  }
  return $early
}

# Legalize the new and resized cells alone, the others held where they stand, then route their
# nets and the moved ones again, the rest of the wiring kept
proc place_and_route_changes {masters moved_nets} {
  global report_dir bottom_layer top_layer eco_route_seconds
  set block [ord::get_db_block]
  set new_cells {}
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend new_cells $inst
      dict set changed $name 1
    }
    if {[string match clkbuf_banks_* [$inst getName]] || [string match clkbuf_top_* [$inst getName]]
        || [string match port_buffer_* [$inst getName]] || [string match input_buffer_* [$inst getName]]} {
      $inst setDoNotTouch 1
    } elseif {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed $name]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "[llength $new_cells] new or resized cells to legalize"
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend moved_nets $net
      }
    }
  }
  foreach net [lsort -unique $moved_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $report_dir/9_eco_drc.rpt -droute_time_limit $eco_route_seconds
  hook_finish_route
}

# Print the mean clock arrival of the top's registers and of each bank's registers
proc report_arrivals {name} {
  lassign [clock_arrivals] top banks
  puts [format "%s: top registers %.1f ps, bank registers %s" $name $top [join [lmap value $banks {format %.1f $value}] " "]]
  return [list $top $banks]
}

time_extracted 9_eco_before
lassign [report_arrivals "clock before"] top banks
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/9_eco_before_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > $report_dir/9_eco_before_hold.rpt

# Free the rows for new cells, and follow the edits in the global routes
remove_fillers
route_port_nets
route_bank_clock
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
set moved_nets {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Release the clock tree's own buffers for the edits; every clock buffer is kept again below
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    $inst setDoNotTouch 0
  }
}

# Route again, wider and further apart, each input port net whose edge is slow at a first cell
# An input's wire runs some 190 um of M7 across a bank from its pin on the die's edge to the
# spine. Sign-off read 348.9 ps of slew against the 320 ps limit at the first cell of
# mesh_rx_data[26], whose wire ran beside two others at the minimum spacing all the way
# (36 of its 47 fF were coupling to them), where the next worst input read 285 ps; this
# extraction reads such coupling lower. Twice the width and spacing on all 674 input nets
# crowded the spine's middle past what detailed routing closed, so only the nets over the
# margin get them, and each is joined again so that global routing takes it anew.
create_ndr -name $port_input_rule -width [list M1:M6 *1 $port_layer *2 M8:Pad *1] \
  -spacing [list M1:M6 *1 $port_layer *2 M8:Pad *1]
set slow_inputs 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set matched 0
  foreach pattern $port_nets {
    set matched [expr {$matched || [string match $pattern [$port getName]]}]
  }
  if {!$matched} {
    continue
  }
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  if {$slew <= $eco_port_slew} {
    continue
  }
  assign_ndr -ndr $port_input_rule -net [$net getName]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  lappend moved_nets $net
  incr slow_inputs
  puts [format "input %s: %.1f ps at its first cells, routed again on %s" [$port getName] $slew $port_input_rule]
}
puts [format "%d input port nets over %.1f ps routed again on %s" $slow_inputs $eco_port_slew $port_input_rule]

# Bring the bank columns level with the latest one
# Both copies of a column hang on one net from the column's driver. A column early by a
# delay buffer or more gets whole buffers before its pins. One early by less would be
# overshot by a buffer (a column 10 ps early came out 13 ps late, and flat timing then read
# the earliest column's inputs early at FF against the banks' mean): its driver becomes the
# master that brings it nearest the latest column, timed on the parasitics extracted above,
# which stay true since the wire is kept.
proc column_arrival {column} {
  global bank_lib clock_port
  set total 0.0
  foreach number [list $column [expr {$column + 4}]] {
    set pin [get_pins u_bank$number/$clock_port]
    set total [expr {$total + [get_property $pin arrival_max_rise] + [bank_insertion $bank_lib [get_property $pin slew_max_rise]]}]
  }
  return [expr {$total / 2.0}]
}
proc column_slew {column} {
  global clock_port
  set slew 0.0
  foreach number [list $column [expr {$column + 4}]] {
    set slew [expr {max($slew, [get_property [get_pins u_bank$number/$clock_port] slew_max_rise])}]
  }
  return $slew
}
set latest 0.0
foreach column {0 1 2 3} {
  set latest [expr {max($latest, ([lindex $banks $column] + [lindex $banks [expr {$column + 4}]]) / 2.0)}]
}
set added {0 0 0 0}
foreach column {0 1 2 3} {
  set early [expr {$latest - ([lindex $banks $column] + [lindex $banks [expr {$column + 4}]]) / 2.0}]
  set pin [[$block findInst u_bank$column] findITerm $clock_port]
  set net [$pin getNet]
  if {$early >= $eco_column_share * $eco_delay_step} {
    set count [expr {int(round($early / $eco_delay_step))}]
    for {set step 0} {$step < $count} {incr step} {
      set net [delay_net $net $clock_delay_buffer clkbuf_banks_eco${column}_$step]
      lappend moved_nets $net
    }
    lset added $column [expr {$count * $eco_delay_step}]
    puts [format "bank column %d, %.1f ps early: %d delay buffers" $column $early $count]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set original [[$driver getMaster] getName]
  regexp {^[^_]+(_.*)$} $original -> flavour
  set cell [get_cells [$driver getName]]
  set best $original
  set best_error [expr {abs($early)}]
  foreach size $eco_column_drivers {
    replace_cell $cell [get_lib_cells */$size$flavour]
    set error [expr {abs($latest - [column_arrival $column])}]
    if {$error < $best_error && [column_slew $column] <= $eco_column_slew} {
      set best $size$flavour
      set best_error $error
    }
  }
  replace_cell $cell [get_lib_cells */$best]
  if {$best ne $original} {
    foreach iterm [$driver getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend moved_nets [$iterm getNet]
      }
    }
  }
  puts [format "bank column %d, %.1f ps early: driver %s as %s, %.1f ps from the latest column" \
    $column $early [$driver getName] $best $best_error]
}
# Take a resized column as timed now, and one with new buffers as before plus their steps,
# since the new buffers' wires have no parasitics yet
set banks_before $banks
lassign [report_arrivals "clock after the columns"] top banks_now
set banks [lmap before $banks_before now $banks_now column {0 1 2 3 0 1 2 3} {
  expr {[lindex $added $column] > 0 ? $before + [lindex $added $column] : $now}}]
puts "bank registers counted for the top's delay: [join [lmap value $banks {format %.1f $value}] " "]"

# Delay the top's registers toward the banks' mean register and the allowance, by whole buffers
# The balance of the clock tree stage is taken on global routes, which read the top's tree
# about 50 ps later against the banks' branch than the extracted layout does, and sign-off
# reads the branch's long M6 and M7 wires about 30 ps slower than this extraction, which the
# allowance adds to the banks. The paths from the banks to the top are the late ones, and
# they start at the bank's output registers, which are among its latest, so the top is
# rather later than earlier. But the top's registers are read here late and the banks' through
# their view, which put them 42 ps after the banks where flat timing read 17 ps, and then a few
# of them beyond the insertion spread's bound, and core inputs short of hold against the mean
# of both levels. The count is therefore rounded down: the top's registers came 22 ps earlier,
# flat timing met the bound and those holds, and sign-off's slack and electrical checks passed.
set root_net [[$block findBTerm $clock_port] getNet]
set root [[lindex [$root_net getITerms] 0] getInst]
set root_out [[$root findITerm Y] getNet]
set bank_mean [expr {[tcl::mathop::+ {*}$banks] / [llength $banks] + $eco_branch_allowance}]
set top_delays [expr {max(0, int(floor(($bank_mean - $top) / $eco_delay_step)))}]
for {set step 0} {$step < $top_delays} {incr step} {
  set root_out [delay_net $root_out $clock_delay_buffer clkbuf_top_eco$step clkbuf_banks_trunk]
  lappend moved_nets $root_out
}
puts [format "delayed the top's registers by %d buffers toward %.1f ps" $top_delays $bank_mean]

# Buffer each output port that a bank pin drives straight
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[[$driver getInst] getMaster] getName] ne $bank_master} {
    continue
  }
  set box [$driver getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {[[$driver getInst] getOrient] eq "R0" ? [$box yMax] + [dbu 2.0] : [$box yMin] - [dbu 2.0]}]]
  set name [regsub -all {[\[\]]} [$port getName] _]
  set buffer [insert_buffer -buffer_cell $port_buffer_master -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name port_buffer_$name -net_name port_net_$name]
  lappend moved_nets $net
  puts "buffered output port [$port getName] after [[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

# Drive each late output port from a strong cell
# An output port's net runs some 180 um across a bank on M7 to the die's edge, and timing repair
# left buffers of x3 to x5 at the spine's edge to drive it: a mesh output's BUFx3 took 111 ps
# into 44 fF. Flat timing counts the port's budget from a register that shares only the clock's
# root with the launching one, and missed such ports by up to 27 ps where sign-off, counting from
# a register of the top, passed them. The buffer or inverter that drives a port with less than
# the margin becomes the x12 buffer or x11 inverter of its own flavour.
set resized_ports 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {[$port getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set matched 0
  foreach pattern $port_nets {
    set matched [expr {$matched || [string match $pattern [$port getName]]}]
  }
  if {!$matched} {
    continue
  }
  set slack [get_property [get_ports [$port getName]] slack_max]
  if {$slack >= $eco_port_margin} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match port_buffer_* [$inst getName]]} {
      continue
    }
    if {![regexp {^(BUF|INV)x[0-9]+f?(_ASAP7_75t_.*)$} [[$inst getMaster] getName] -> kind flavour]} {
      continue
    }
    replace_cell [get_cells [$inst getName]] [get_lib_cells */[dict get $eco_port_drivers $kind]$flavour]
    incr resized_ports
  }
}
puts [format "resized the drivers of %d output ports with less than %.1f ps of setup slack" $resized_ports $eco_port_margin]

# Put a buffer at each bank output that reaches the top's first cells late
# A bank output's budget ends at the top's first cells, 30% of the period after the banks' mean
# clock arrival, and a bank output pin drives only a small buffer of the bank's; on a long wire to a
# queue in the middle of the spine the signal took up to 98 ps from the pin to the first cell.
set period [get_property [get_clocks $clock_port] period]
set output_due [expr {$bank_mean - $eco_branch_allowance + $eco_output_share * $period - $eco_output_margin}]
set late_outputs {}
foreach bank [bank_copies] {
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set latest -1e9
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set pin [get_pins -quiet "[[$load getInst] getName]/[[$load getMTerm] getName]"]
        if {[llength $pin]} {
          set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        }
      }
    }
    if {$latest > $output_due} {
      lappend late_outputs $iterm
    }
  }
}
foreach iterm $late_outputs {
  set net [$iterm getNet]
  set box [$iterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {[[$iterm getInst] getOrient] eq "R0" ? [$box yMax] + [dbu 2.0] : [$box yMin] - [dbu 2.0]}]]
  set name [regsub -all {[\[\]/]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _]
  insert_buffer -buffer_cell $pin_buffer_master -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name pin_buffer_$name -net_name pin_net_$name
}
puts [format "buffered %d bank outputs due at the top's first cells by %.1f ps" [llength $late_outputs] $output_due]

# Repair the slews of the held ports' trees, which the modes' case analysis hides from the
# repairs, while sign-off judges them
estimate_parasitics -global_routing
repair_released

# Shrink the hold cells that late paths do not need
# Hold repair pads on the estimates of each stage and never takes padding back; on the
# routed layout two HB3 cells (237 ps at SS) stood on a mesh input that kept 94 ps of hold
# at FF and missed setup by 25 ps, and an HB4 cell (185 ps) on another one. A hold cell whose
# output misses the setup margin becomes the smallest delay cell that still keeps the hold margin.
set shrunk 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} {
    continue
  }
  set original [[$inst getMaster] getName]
  regexp {^([^_]+)(_.*)$} $original -> size flavour
  set rank [lsearch $eco_hold_ladder $size]
  if {$rank <= 0} {
    continue
  }
  set output [get_pins -quiet [$inst getName]/Y]
  if {![llength $output] || [get_property $output slack_max] >= $eco_setup_margin} {
    continue
  }
  set cell [get_cells [$inst getName]]
  foreach smaller [lrange $eco_hold_ladder 0 $rank] {
    replace_cell $cell [get_lib_cells */$smaller$flavour]
    if {[get_property $output slack_min] >= $eco_hold_margin} {
      break
    }
  }
  if {$smaller ne $size} {
    incr shrunk
  }
}
puts "shrank $shrunk hold cells on late paths"

# Legalize and route the edits
place_and_route_changes $masters $moved_nets

# Count the port budgets from the new mean arrival, then time the layout
read_constraints
time_extracted 9_eco_balanced
report_arrivals "clock after"

# Repair slews, hold and setup on extracted parasitics, routing again after each round
unset_dont_use $hold_cells
hook_repair_routed $eco_setup_margin $eco_hold_margin $rules $bottom_layer $top_layer \
  $eco_repair_rounds $eco_repair_seconds
set_dont_use $dont_use

# Repair the slews that the case analysis hides, and buffer the bank inputs that flat timing
# would read early, then repair timing again after each pass's route
set bank_register_count [bank_register_count]
for {set pass 1} {1} {incr pass} {
  time_extracted 9_eco_pass
  set violations [limit_violations]
  set mean [flat_mean_ff]
  set bound [expr {$mean + $eco_early_bound}]
  set early [early_bank_inputs [expr {$bound + $eco_early_margin}]]
  puts [format "pass %d: %d pins over their limits with the held ports released; %d functional bank inputs earlier than %.1f ps at FF (mean of both levels %.1f ps, bound %.1f ps, margin %.1f ps)" \
    $pass $violations [llength $early] [expr {$bound + $eco_early_margin}] $mean $bound $eco_early_margin]
  foreach entry $early {
    lassign $entry iterm first
    puts [format "  early: %s/%s, driver at %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] $first]
  }
  if {($violations == 0 && [llength $early] == 0) || $pass > $eco_finish_passes} {
    break
  }
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set moved_nets {}
  global_route -start_incremental
  if {$violations > 0} {
    repair_released -slew_margin $eco_slew_margin
  }
  foreach entry $early {
    set iterm [lindex $entry 0]
    set inst [$iterm getInst]
    lappend moved_nets [$iterm getNet]
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {[$inst getOrient] eq "R0" ? [$box yMax] + [dbu 2.0] : [$box yMin] - [dbu 2.0]}]]
    set name [regsub -all {[\[\]/]} "[$inst getName]_[[$iterm getMTerm] getName]" _]
    insert_buffer -buffer_cell $eco_early_buffer -load_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] \
      -location [list $x $y] -buffer_name input_buffer_$name -net_name input_net_$name
  }
  place_and_route_changes $masters $moved_nets
  unset_dont_use $hold_cells
  hook_repair_routed $eco_setup_margin $eco_hold_margin $rules $bottom_layer $top_layer \
    $eco_finish_rounds $eco_repair_seconds
  set_dont_use $dont_use
}
if {$violations > 0 || [llength $early] > 0} {
  puts "the ECO leaves $violations pins over their limits and [llength $early] early bank inputs"
}

# Fill the rows again
filler_placement $fill_masters
global_connect
check_supplies
check_placement -verbose
check_banks

time_extracted 9_eco_after
report_arrivals "clock after repair"
report_checks -path_delay max -corner SS -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report_dir/9_eco_setup.rpt
report_checks -path_delay min -corner FF -group_path_count 20 -digits 1 > $report_dir/9_eco_hold.rpt
foreach port $held_ports {
  unset_case_analysis [get_ports $port]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/9_eco_electrical.rpt
set ::clock_tree_built 1
read_constraints

save_stage 9_eco
check_vt_share 9_eco
write_verilog $result_dir/9_eco.v

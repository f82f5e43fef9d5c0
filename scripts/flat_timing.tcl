# Flat timing of the top with its eight bank copies

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set parasitics $::env(FLAT_PARASITICS)
set report_dir $::env(FLAT_REPORT_DIR)
set clocks $::env(FLAT_CLOCKS)
set constraints [file join [file dirname [info script]] .. constraints purlin_l2_$mode.sdc]
set session "$corner $mode"
file mkdir $report_dir
set_thread_count $::env(THREADS)

# Read the cells of this corner and the SRAM macros' typical views
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz] {
      read_liberty $lib
    }
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
set sram_masters {fakeram7_64x256 fakeram_256x128 fakeram7_256x32}
foreach master $sram_masters {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}

# Link the top over the bank's netlist
read_verilog $::env(FLAT_BANK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier purlin_l2
set banks {}
for {set bank 0} {$bank < 8} {incr bank} {
  lappend banks u_bank$bank
}

# Read the top's parasitics, then the bank's into every copy
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
  read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
puts "$session: $parasitics parasitics of the top and of the eight bank copies read"

# Read the mode's constraints, failing on any line that does not apply
# With both levels' trees built the budgets take the mean arrival of the propagated clock.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}

# Leave the clock port without its driving cell while only the banks have trees
# The top's clock net has no tree and no parasitics yet, so a port driver would load it with
# every sink of the top and start each bank's tree from a slew of nanoseconds.
if {$clocks eq "banks"} {
  rename set_driving_cell set_driving_cell_of_constraints
  proc set_driving_cell {args} {
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ne "clk"} {
        lappend ports $port
      }
    }
    set_driving_cell_of_constraints {*}[lrange $args 0 end-1] $ports
  }
}
sta::redirect_string_begin
set failed [catch {read_sdc $constraints} message]
set text [sta::redirect_string_end]
puts -nonewline $text
foreach line [split $text "\n"] {
  if {[regexp {WARNING|ERROR} $line] && ![regexp {STA-3366|STA-3192} $line]} {
    set failed 1
  }
}
if {$failed} {
  error "constraints of $constraints do not all apply: $message"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Read the clock's arrival at a pin, midway between early and late
proc clock_arrival {pin} {
  sta::redirect_string_begin
  report_arrival -digits 3 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Find the register clock pins of both levels, or of one bank copy, without macros and clock gates
proc register_sinks {{bank *}} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $bank/* [get_full_name $pin]] || $bank eq "*"} {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match fakeram* $master] && ![string match ICG* $master]} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Time each bank on its own tree while the top has none
# The top's tree is to reach every bank's clk pin early by the bank's mean insertion delay, so
# the ideal clock of the top's own registers and ports is given that delay as its latency.
set mean 0.0
if {$clocks eq "banks"} {
  foreach bank $banks {
    set_propagated_clock [get_pins -of_objects [get_nets $bank/clk] -filter "direction == input"]
  }
  set sinks [register_sinks [lindex $banks 0]]
  set total 0.0
  foreach pin $sinks {
    set total [expr {$total + [clock_arrival $pin]}]
  }
  set mean [expr {$total / [llength $sinks]}]
  set_clock_latency $mean [get_clocks clk]
  puts [format "%s: each bank on its own tree, mean insertion %.1f ps over %d registers, given to the top's clock" \
    $session $mean [llength $sinks]]
} elseif {$clocks eq "propagated"} {
  set mean [mean_clock_arrival clk]
}

# Derate the SRAM macros by 10% each way, as the bank's constraints do, since their views are typical-only
set sram_cells [get_lib_cells [lmap master $sram_masters {string cat */ $master}]]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Clock a bank copy late through its tree's root buffer, for the failing case only
if {[info exists ::env(FLAT_LATE_CLOCK)] && $::env(FLAT_LATE_CLOCK) ne ""} {
  lassign $::env(FLAT_LATE_CLOCK) late_bank late_delay
  set roots [get_pins -of_objects [get_nets $late_bank/clk] -filter "direction == input"]
  foreach root $roots {
    set root_output [get_pins -of_objects [get_cells -of_objects $root] -filter "direction == output"]
    set_assigned_delay -cell -from $root -to $root_output $late_delay
  }
  puts "$session: the clock tree root of $late_bank delayed to $late_delay ps ([llength $roots] roots)"
}

# Measure the clock insertion at every register of both levels, once both trees are built
# Every register must lie within the bound of the common mean, as the sign-off asks of one
# level's port registers, since the bank budgets count from that mean at both levels.
set skew_bound $::env(FLAT_SKEW_BOUND)
set insertion {}
set off_mean {}
if {$clocks eq "propagated"} {
  set groups [concat top $banks]
  foreach group $groups {
    dict set insertion $group {}
  }
  foreach pin [register_sinks] {
    set name [get_full_name $pin]
    set group top
    regexp {^(u_bank\d+)/} $name -> group
    dict lappend insertion $group [list [clock_arrival $pin] $name]
  }
  set all [concat {*}[dict values $insertion]]
  set register_mean [expr {[tcl::mathop::+ {*}[lmap entry $all {lindex $entry 0}]] / [llength $all]}]
  foreach entry $all {
    if {abs([lindex $entry 0] - $register_mean) > $skew_bound} {
      lappend off_mean $entry
    }
  }
}

# Summarize the insertion of a group of registers as count, min, max, mean and skew
proc insertion_figures {entries} {
  set sorted [lsort -real -index 0 $entries]
  set times [lmap entry $entries {lindex $entry 0}]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [format "%d registers, min %.1f ps (%s), max %.1f ps (%s), mean %.1f ps, skew %.1f ps" \
    [llength $entries] [lindex $low 0] [lindex $low 1] [lindex $high 0] [lindex $high 1] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [expr {[lindex $high 0] - [lindex $low 0]}]]
}

# Count the timed nets that no parasitics reached
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set unannotated 0
set unannotated_timed {}
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+/\S+|\S+)$} $line -> name] && [llength [set pin [get_pins -quiet $name]]] == 1} {
    incr unannotated
    set arrival [get_property $pin arrival_max]
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && ![sta::is_clock $pin] && [llength $loads] > 0} {
      lappend unannotated_timed $name
    }
  }
}

# Report setup and hold
proc slack_figures {side} {
  sta::redirect_string_begin
  report_worst_slack -$side -digits 1
  report_tns -$side -digits 1
  set text [sta::redirect_string_end]
  regexp {worst slack \S+ (\S+)} $text -> worst
  regexp {tns \S+ (\S+)} $text -> total
  return [list $worst $total]
}
lassign [slack_figures max] setup_worst setup_total
lassign [slack_figures min] hold_worst hold_total
set prefix $report_dir/flat_[string tolower $corner]_$mode
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${prefix}_setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${prefix}_hold_paths.rpt
report_checks -path_delay max -format end -slack_max 0 -group_path_count 100000 > ${prefix}_setup_ends.rpt
report_checks -path_delay min -format end -slack_max 0 -group_path_count 100000 > ${prefix}_hold_ends.rpt

# Count the failing endpoints of a report
proc violations {file} {
  set channel [open $file]
  set count [regexp -all -line {VIOLATED} [read $channel]]
  close $channel
  return $count
}
set setup_failing [violations ${prefix}_setup_ends.rpt]
set hold_failing [violations ${prefix}_hold_ends.rpt]

# Measure every bank port of every copy against its budget
# An input is taken where it reaches the bank's first cells, and an output where it reaches the
# top's, so each figure holds the whole wire across the pin and errs on the late side.
set period [get_property [lindex [get_clocks clk] 0] period]
set input_due [expr {$mean + $::env(FLAT_INPUT_SHARE) * $period}]
set output_due [expr {$mean + $::env(FLAT_OUTPUT_SHARE) * $period}]
proc latest {pins {side max}} {
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_$side]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6
        && ($latest eq "" || ($side eq "max" ? $arrival > $latest : $arrival < $latest))} {
      set latest $arrival
    }
  }
  return $latest
}

# Hold every functional input to its earliest arrival, taken at the top's cell that drives it
# The wire across the pin is left out, so that figure errs on the early side.
set earliest_functional [expr {$mean + $::env(FLAT_INPUT_EARLIEST)}]
set earliest_scan $mean
set early {}
set worst_early_margin ""
set worst_early_pin ""

set budget_file [open ${prefix}_budgets.txt w]
puts $budget_file "bank port budgets, $session, $parasitics parasitics, mean clock arrival [format %.1f $mean] ps"
puts $budget_file "inputs due at [format %.1f $input_due] ps at the bank's first cells, outputs at [format %.1f $output_due] ps at the top's"
set measured 0
set untimed {}
set late {}
set worst_margin ""
set worst_pin ""
foreach bank $banks {
  foreach pin [get_pins $bank/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $bank/] end]
    if {$port eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
      set arrival [latest $loads]
      set due $input_due
      set kind in
      set drivers {}
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {![string match $bank/* [get_full_name $driver]]} {
          lappend drivers $driver
        }
      }
      set first [latest [expr {[llength $drivers] ? $drivers : $loads}] min]
      if {$first ne ""} {
        set earliest [expr {[string match scan_in* $port] ? $earliest_scan : $earliest_functional}]
        set early_margin [expr {$first - $earliest}]
        if {$worst_early_margin eq "" || $early_margin < $worst_early_margin} {
          set worst_early_margin $early_margin
          set worst_early_pin $name
        }
        if {$early_margin < 0} {
          lappend early [list $name $first [expr {-$early_margin}]]
        }
      }
    } else {
      set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
      set outside {}
      foreach load $loads {
        if {![string match $bank/* [get_full_name $load]]} {
          lappend outside $load
        }
      }
      set arrival [latest $outside]
      set driver [latest [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"]]
      set due $output_due
      set kind out
    }
    if {$arrival eq ""} {
      lappend untimed $name
      puts $budget_file [format "%-40s %-3s not timed" $name $kind]
      continue
    }
    incr measured
    set margin [expr {$due - $arrival}]
    if {$worst_margin eq "" || $margin < $worst_margin} {
      set worst_margin $margin
      set worst_pin $name
    }
    if {$margin < 0} {
      lappend late [list $name $kind [expr {-$margin}]]
    }
    set note [expr {$kind eq "out" && $driver ne "" ? [format "  (%.1f ps at the bank's driver)" $driver] : ""}]
    puts $budget_file [format "%-40s %-3s %8.1f ps  margin %7.1f ps%s%s" $name $kind $arrival $margin \
      [expr {$margin < 0 ? "  LATE" : ""}] $note]
  }
}
close $budget_file

# Summarize the session
proc written {path} {
  return "written [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1]"
}
set summary [list \
  "flat timing $session: $parasitics parasitics, [dict get {ideal {ideal clocks} banks {the banks' own trees} propagated {propagated clocks}} $clocks]" \
  "top $::env(FLAT_TOP_STAGE) ([written $::env(FLAT_TOP_NETLIST)], parasitics [written $::env(FLAT_TOP_SPEF)]), bank $::env(FLAT_BANK_STAGE) ([written $::env(FLAT_BANK_NETLIST)], parasitics [written $::env(FLAT_BANK_SPEF)])" \
  "setup WNS $setup_worst ps, TNS $setup_total ps, $setup_failing failing endpoints" \
  "hold WNS $hold_worst ps, TNS $hold_total ps, $hold_failing failing endpoints" \
  [format "bank ports: %d measured in 8 copies, %d late, worst margin %.1f ps at %s, %d not timed" \
    $measured [llength $late] $worst_margin $worst_pin [llength $untimed]] \
  [format "bank inputs: %d earlier than %.1f ps (scan_in %.1f ps), worst margin %.1f ps at %s" \
    [llength $early] $earliest_functional $earliest_scan $worst_early_margin $worst_early_pin] \
  "drivers without parasitics: $unannotated, of them timed: [llength $unannotated_timed] [lrange $unannotated_timed 0 9]"]
foreach entry [lrange [lsort -real -decreasing -index 2 $early] 0 9] {
  lappend summary [format "  early: %s at %.1f ps, %.1f ps early" {*}$entry]
}
if {$clocks eq "propagated"} {
  lappend summary "clock insertion, both levels: [insertion_figures $all]"
  foreach group $groups {
    lappend summary "  $group: [insertion_figures [dict get $insertion $group]]"
  }
  lappend summary [format "registers more than %.2f ps from the mean of %.1f ps: %d (mean arrival of the budgets %.1f ps)" \
    $skew_bound $register_mean [llength $off_mean] $mean]
  foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $off_mean {
      list [expr {abs([lindex $entry 0] - $register_mean)}] [lindex $entry 1] [lindex $entry 0]}]] 0 9] {
    lappend summary [format "  off the mean: %s at %.1f ps, %.1f ps away" [lindex $entry 1] [lindex $entry 2] [lindex $entry 0]]
  }
} else {
  lappend summary "clock insertion: not measured with [dict get {ideal {ideal clocks} banks {the banks' own trees only}} $clocks]"
}
foreach entry [lrange [lsort -real -decreasing -index 2 $late] 0 19] {
  lappend summary [format "  late: %s %s %.1f ps" {*}$entry]
}
set channel [open ${prefix}_summary.txt w]
puts $channel [join $summary "\n"]
close $channel
puts [join $summary "\n"]

if {[llength $unannotated_timed] > 0} {
  error "flat timing $session: [llength $unannotated_timed] timed nets have no parasitics"
}
if {$setup_worst < 0 || $hold_worst < 0 || [llength $late] > 0 || [llength $early] > 0 || [llength $off_mean] > 0} {
  error "flat timing $session misses"
}
puts "flat timing $session: met"

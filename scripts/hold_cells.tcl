# Hold cells by endpoint class

set platform_dir $::env(PLATFORM_DIR)
set corner $::env(HOLD_CORNER)
set report $::env(HOLD_REPORT)
set_thread_count $::env(THREADS)

# Read the cells of this corner, the SRAM macros' typical views and, at the top, the bank's view
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz]] 0]
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach master {fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
  read_liberty $platform_dir/lib/NLDM/$master.lib
}
if {[info exists ::env(HOLD_BANK_LIB)]} {
  read_liberty $::env(HOLD_BANK_LIB)
}

# Read the layout, its parasitics and the constraints on the propagated tree
read_db $::env(HOLD_DB)
read_spef $::env(HOLD_SPEF)
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $::env(HOLD_SDC)} message]
set text [sta::redirect_string_end]
foreach line [split $text "\n"] {
  if {[regexp {WARNING|ERROR} $line] && ![regexp {STA-1122} $line]} {
    set failed 1
  }
}
if {$failed} {
  error "constraints of $::env(HOLD_SDC) do not all apply: $message"
}
set_propagated_clock [all_clocks]
puts "$corner: layout, parasitics and constraints read"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# Find the hold cells and the cell that drives each
set hold_cells [get_cells -quiet hold*]
if {[llength $hold_cells] == 0} {
  error "no hold cells in $::env(HOLD_DB)"
}
array set hold_of {}
foreach cell $hold_cells {
  set hold_of([get_full_name $cell]) $cell
}
proc driver_of {cell} {
  set input [get_pins -of_objects $cell -filter "direction == input"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
  if {$driver eq ""} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $driver]]
}
proc loads_of {cell} {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -of_objects $output]
  return [list [get_pins -quiet -of_objects $net -filter "direction == input"] [get_ports -quiet -of_objects $net]]
}

# Group the hold cells into chains, each from its first cell
set heads {}
array set children {}
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set driver [driver_of $cell]
  if {[info exists hold_of($driver)]} {
    lappend children($driver) $name
  } else {
    lappend heads $name
  }
}
puts "[llength $hold_cells] hold cells in [llength $heads] chains"

# Place an instance, in microns
proc centre_of {cell} {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  set unit [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]]
}
proc clock_arrival {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      return [get_property $pin arrival_max_rise]
    }
  }
  return ""
}

# Classify an endpoint by its cell and pin, and a data pin by the start of its worst hold path
# A load inside logic takes the class of the endpoint at the end of its worst hold path.
proc classify {pin} {
  set path [find_timing_paths -path_delay min -to $pin]
  set through 0
  if {$path eq ""} {
    set path [find_timing_paths -path_delay min -through $pin]
    set through 1
  }
  if {$path eq ""} {
    return [list unconstrained "" "" $pin $through]
  }
  set start [get_property $path startpoint]
  set slack [get_property $path slack]
  set end [get_property $path endpoint]
  if {[llength [get_ports -quiet [get_full_name $end]]] > 0} {
    return [list "output port" $start $slack $end $through]
  }
  set cell [get_cells -of_objects $end]
  set pin_name [get_property $end lib_pin_name]
  set master [get_property $cell ref_name]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    set class [expr {[string match fakeram* $master] ? "SRAM input" : "partition input"}]
  } elseif {[get_property $cell is_clock_gate] || [string match ICG* $master]} {
    set class "clock gate enable"
  } elseif {[get_property $cell is_sequential] && $pin_name eq "SI"} {
    set class "scan input"
  } elseif {[get_property $cell is_sequential] && $pin_name eq "D"} {
    if {[llength [get_ports -quiet [get_full_name $start]]] > 0} {
      set class "D from input port"
    } elseif {[[[sta::sta_to_db_inst [get_cells -of_objects $start]] getMaster] isBlock]} {
      set class "D from partition output"
    } else {
      set class "D from register"
    }
  } else {
    set class "other ($master/$pin_name)"
  }
  return [list $class $start $slack $end $through]
}

# Follow each chain to its loads and record every load with the padding in front of it
set out [open $report w]
puts $out [join {chain cells masters load class endpoint through_logic start slack_ps padding_ps skew_ps distance_um} "\t"]
set chain_index 0
array set class_cells {}
array set class_chains {}
array set class_loads {}
array set class_padding {}
foreach head $heads {
  set members [list $head]
  for {set index 0} {$index < [llength $members]} {incr index} {
    if {[info exists children([lindex $members $index])]} {
      lappend members {*}$children([lindex $members $index])
    }
  }
  set masters [lsort -unique [lmap name $members {get_property $hold_of($name) ref_name}]]
  set head_input [get_pins -of_objects $hold_of($head) -filter "direction == input"]
  set head_arrival [get_property $head_input arrival_min_rise]
  set classes {}
  foreach name $members {
    lassign [loads_of $hold_of($name)] pins ports
    foreach port $ports {
      lappend classes "output port"
      puts $out [join [list $chain_index [llength $members] [join $masters ,] [get_full_name $port] "output port" \
        [get_full_name $port] 0 "" "" "" "" ""] "\t"]
    }
    foreach pin $pins {
      set cell [get_cells -of_objects $pin]
      if {[info exists hold_of([get_full_name $cell])]} {
        continue
      }
      lassign [classify $pin] class start slack end through

      # Take the padding, the clock skew and the distance from the start of the worst hold path
      # Skew is the capture clock's late arrival less the launch clock's, both at this corner.
      set padding [expr {[get_property $pin arrival_min_rise] - $head_arrival}]
      set capture [expr {$class in {"output port" unconstrained} ? "" : [get_cells -of_objects $end]}]
      set skew ""
      set distance ""
      if {$start ne "" && $capture ne "" && [llength [get_ports -quiet [get_full_name $start]]] == 0} {
        set launch [get_cells -of_objects $start]
        set launch_clock [clock_arrival $launch]
        set capture_clock [clock_arrival $capture]
        if {$launch_clock ne "" && $capture_clock ne ""} {
          set skew [format %.1f [expr {$capture_clock - $launch_clock}]]
        }
        lassign [centre_of $launch] x1 y1
        lassign [centre_of $capture] x2 y2
        set distance [format %.1f [expr {abs($x2 - $x1) + abs($y2 - $y1)}]]
      }
      set start_name [expr {$start eq "" ? "" : [get_full_name $start]}]
      set slack_text [expr {$slack eq "" ? "" : [format %.1f $slack]}]
      puts $out [join [list $chain_index [llength $members] [join $masters ,] [get_full_name $pin] $class \
        [get_full_name $end] $through $start_name $slack_text [format %.1f $padding] $skew $distance] "\t"]
      lappend classes $class
      lappend class_padding($class) $padding
      incr class_loads($class)
    }
  }

  # Give the chain to the one class it serves, or to a mixed one
  set classes [lsort -unique $classes]
  set chain_class [expr {[llength $classes] == 1 ? [lindex $classes 0] : "mixed: [join $classes { + }]"}]
  incr class_chains($chain_class)
  incr class_cells($chain_class) [llength $members]
  incr chain_index
  if {$chain_index % 1000 == 0} {
    puts "$chain_index of [llength $heads] chains classified"
  }
}
close $out

# Summarize by class
puts [format "%-40s %7s %7s" "chain class at $corner" chains cells]
foreach class [lsort [array names class_chains]] {
  puts [format "%-40s %7d %7d" $class $class_chains($class) $class_cells($class)]
}
puts [format "%-40s %7s %10s %10s" "load class at $corner" loads "mean ps" "max ps"]
foreach class [lsort [array names class_loads]] {
  set values $class_padding($class)
  puts [format "%-40s %7d %10.1f %10.1f" $class $class_loads($class) \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
puts "wrote $report"

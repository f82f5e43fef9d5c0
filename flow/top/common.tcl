# Top flow common setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(PLATFORM_DIR)
set result_dir $::env(RESULT_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
set bank_lef $::env(BANK_LEF)
set bank_lib $::env(BANK_LIB)
file mkdir $result_dir

set_thread_count $::env(THREADS)

# Read the router's own commands, which stand apart from the flow
if {[info exists ::env(LAYOUT_HOOKS)]} {
  source $::env(LAYOUT_HOOKS)
} else {
  source [file join $flow_dir .. .. tools layout top.tcl]
}

# Read the technology, the cells of one corner and the bank's abstract and timing view
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
proc read_libraries {} {
  global platform_dir corner bank_lef bank_lib
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $bank_lef
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib.gz] {
        read_liberty $lib
      }
    }
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  read_liberty $bank_lib
}

# Read the technology and the cells of the slow and fast corners, for setup and hold together
proc read_corner_libraries {} {
  global platform_dir bank_lef bank_lib
  define_corners SS FF
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $bank_lef
  # Name each library's release, since the fast corner also ships a later one of some groups
  foreach corner {SS FF} {
    foreach vt {RVT LVT SLVT} {
      foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
      }
      read_liberty -corner $corner $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
  }
  read_liberty -corner SS $bank_lib
  read_liberty -corner FF $::env(BANK_FF_LIB)
}

# Read the constraints, failing on any line that does not apply
proc read_constraints {} {
  global sdc_file platform_dir dont_use
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc_file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  # The fast corner's later release of some libraries lacks a few arcs (STA-1122), which the
  # first timing update inside the constraints reports; that is no fault of the constraints.
  regsub -all -line {^\[WARNING STA-1122\].*$} $text "" checked
  if {$failed || [regexp {WARNING|ERROR} $checked]} {
    error "constraints of $sdc_file do not all apply: $message"
  }
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use
}

# Load a saved stage
proc load_stage {name} {
  global result_dir
  read_libraries
  read_db $result_dir/$name.odb
  read_constraints
}

# Save a stage as a database and a DEF
proc save_stage {name} {
  global result_dir
  write_db $result_dir/$name.odb
  write_def $result_dir/$name.def
  puts "saved $name"
}

# Hold a saved stage to the SLVT share limit, and take the stage back if it is over
proc check_vt_share {name} {
  global flow_dir result_dir
  set def $result_dir/$name.def
  if {[catch {exec tclsh [file join $flow_dir .. .. scripts vt_share] $def} message]} {
    puts $message
    file delete -force $result_dir/$name.odb $def
    error "$name fails the SLVT share check"
  }
  puts $message
}

# Convert between microns and database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc um {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Find the bank copies, ordered by their number
proc bank_copies {} {
  global bank_master
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master && [regexp {^u_bank([0-9]+)$} [$inst getName] -> number]} {
      lappend found [list $number $inst]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# Fail on an endpoint that no constraint reaches
# Before stitching, the scan inputs of the flops are open and are left out by pattern.
proc check_endpoints {{ignore {}}} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set open {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
      set skip 0
      foreach pattern $ignore {
        if {[string match $pattern $pin]} {
          set skip 1
        }
      }
      if {!$skip} {
        lappend open $pin
      }
    } else {
      set listing 0
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints: [lrange $open 0 19]"
  }
  puts "every endpoint is constrained"
}

# Fail on a bank copy that is unplaced, outside the die or overlapping another
proc check_banks {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [bank_copies] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
      error "bank $name is not placed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "bank $name lies outside the die"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        error "banks $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] != 8} {
    error "expected 8 bank copies, found [llength $boxes]"
  }
  puts "8 bank copies placed legally"
}

# Fail on a supply pin without a net, or a supply net that the grid leaves open
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "$open supply pins are not connected"
  }
  # The top has no supply ports: the bumps feed its M9 straps from above
  check_power_grid -net VDD -dont_require_terminals
  check_power_grid -net VSS -dont_require_terminals
  puts "every supply pin is connected"
}

# Hold the clock branch to the banks on M6 and M7, whose wires have about two thirds of
# M5's resistance
proc route_bank_clock {} {
  global bank_branch_layers
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match clkbuf_banks_* [$net getName]]} {
      lappend nets [$net getName]
    }
  }
  if {[llength $nets] > 0} {
    hook_net_layers $bank_branch_layers [get_nets $nets]
  }
}

# Route the core and mesh port nets on the upper layers
# Their pins stand on the south and north edges, so each net crosses a bank, where only M7
# and the reserved M6 bands are open; held there, the estimate sees the wire they will have.
proc route_port_nets {} {
  global port_nets port_layers
  set nets {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach pattern $port_nets {
      if {[string match $pattern [$port getName]]} {
        lappend nets [$net getName]
      }
    }
  }
  hook_net_layers $port_layers [get_nets [lsort -unique $nets]]
  puts "[llength [lsort -unique $nets]] port nets held to $port_layers"
}

# Add one clock buffer: master, name, place (um), input net; returns its output net
proc add_clock_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# Move the loads of a net, but those of the cells named like skip, behind a new buffer,
# to delay them together; returns the new net
proc delay_net {net master name {skip ""}} {
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ($skip eq "" || ![string match $skip [[$iterm getInst] getName]])} {
      lappend loads $iterm
    }
  }
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set box [[$driver getInst] getBBox]
  foreach iterm $loads {
    $iterm disconnect
  }
  set output [add_clock_buffer $master $name [um [$box xMin]] [um [$box yMin]] $net]
  foreach iterm $loads {
    $iterm connect $output
  }
  return $output
}

# Read the bank's mean insertion from its view: the middle of its shortest and longest
# clock tree path at the slew that the pin sees
proc bank_insertion {view slew} {
  set file [open $view]
  set text [read $file]
  close $file
  set total 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set start [string first "timing_type : $kind" $text]
    regexp {cell_rise\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]+)"} [string range $text $start end] -> template values
    set template_start [string first "lu_table_template($template)" $text]
    regexp {index_1\s*\(\s*"([^"]+)"} [string range $text $template_start end] -> slews
    set slews [split $slews ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set index 1} {$index < [llength $slews]} {incr index} {
      set s0 [lindex $slews [expr {$index - 1}]]
      set s1 [lindex $slews $index]
      if {$slew <= $s1} {
        set v0 [lindex $values [expr {$index - 1}]]
        set v1 [lindex $values $index]
        set value [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
        break
      }
    }
    set total [expr {$total + $value}]
  }
  return [expr {$total / 2.0}]
}

# Measure the top's registers and the banks' pins at the slow corner
proc clock_arrivals {} {
  global bank_lib clock_port
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_clock == 1"] {
    if {[regexp {^u_bank[0-9]+/} [get_full_name $pin]]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set banks {}
  foreach inst [bank_copies] {
    set pin [get_pins [$inst getName]/$clock_port]
    set slew [get_property $pin slew_max_rise]
    set arrival [get_property $pin arrival_max_rise]
    puts [format "  %s pin %.1f ps, slew %.1f ps" [$inst getName] $arrival $slew]
    lappend banks [expr {$arrival + [bank_insertion $bank_lib $slew]}]
  }
  return [list [expr {$sum / $count}] $banks]
}

# Swap SLVT cells back to their LVT twins, those with the most slack first, until the
# level is at its share of SLVT or no cell has the margin of slack to spare
# The setup repair takes SLVT wherever it gains a little, and the specification limits the share.
proc limit_slvt {} {
  global slvt_share_target slvt_slack_margin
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
  set excess [expr {[llength $slvt] - int($total * $slvt_share_target / 100.0)}]
  puts [format "SLVT before the swap: %d of %d cells (%.1f%%)" [llength $slvt] $total [expr {100.0 * [llength $slvt] / $total}]]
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
}

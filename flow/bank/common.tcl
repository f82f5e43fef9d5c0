# Bank flow common setup

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set platform_dir $::env(PLATFORM_DIR)
set result_dir $::env(RESULT_DIR)
set netlist $::env(NETLIST)
set sdc_file $::env(SDC_FILE)
file mkdir $result_dir

set_thread_count $::env(THREADS)

# Read the technology and the cells of one corner, or of the slow and fast corners together
# The SRAM macros have typical views only, which the constraints derate. Where the kit ships two
# releases of a library (the fast RVT simple cells), the older one, which synthesis reads, is taken.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
proc read_libraries {{corners {}}} {
  global platform_dir tag_master data_master check_master corner
  if {[llength $corners] > 1} {
    define_corners {*}[string tolower $corners]
  }
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master [list $tag_master $data_master $check_master] {
    read_lef $platform_dir/lef/$master.lef
  }
  foreach view [expr {[llength $corners] > 1 ? $corners : [list $corner]}] {
    set scope [expr {[llength $corners] > 1 ? [list -corner [string tolower $view]] : {}}]
    foreach vt {RVT LVT SLVT} {
      foreach group {AO INVBUF OA SIMPLE} {
        read_liberty {*}$scope [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view}_nldm_2*.lib.gz]] 0]
      }
      read_liberty {*}$scope $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib
    }
    foreach master [list $tag_master $data_master $check_master] {
      read_liberty {*}$scope $platform_dir/lib/NLDM/$master.lib
    }
  }
}

# Read the constraints, failing on any line that does not apply
proc read_constraints {} {
  global sdc_file platform_dir dont_use
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc_file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  # The kit's fast RVT simple library lacks some XOR and XNOR arcs of the slow one, which the
  # first timing update after the tree, inside the constraints, reports (STA-1122).
  set findings [lsearch -all -inline -regexp [split $text "\n"] {WARNING|ERROR}]
  set findings [lsearch -all -inline -not -regexp $findings {STA-1122}]
  if {$failed || [llength $findings] > 0} {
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

# Find macros by master
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# Order instances by the numbers in their names, outer loops first
# A name such as g_pair[1].g_half[0].u_data_ram.u_macro sorts as data macro 2.
proc by_index {insts} {
  set keyed {}
  foreach inst $insts {
    set key [join [lmap number [regexp -all -inline {[0-9]+} [$inst getName]] {format %06d $number}] .]
    lappend keyed [list $key $inst]
  }
  return [lmap pair [lsort -index 0 $keyed] {lindex $pair 1}]
}

# Snap a coordinate in microns to a grid
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Convert between microns and database units
proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc um {units} {
  return [expr {double($units) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Fail on an endpoint that no constraint reaches
proc check_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  set open {}
  set listing 0
  foreach line [split $text "\n"] {
    if {[regexp {unconstrained endpoint} $line]} {
      set listing 1
    } elseif {$listing && [regexp {^\s+(\S+)$} $line -> pin]} {
      lappend open $pin
    } else {
      set listing 0
    }
  }
  if {[llength $open] > 0} {
    error "[llength $open] unconstrained endpoints: [lrange $open 0 19]"
  }
  puts "every endpoint is constrained"
}

# Fail on a macro that is unplaced, turned, outside the die or overlapping another
proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
      error "macro $name is not placed"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      error "macro $name is turned to [$inst getOrient]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro $name lies outside the die"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        error "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "[llength $boxes] macros placed legally"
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
  check_power_grid -net VDD
  check_power_grid -net VSS
  puts "every supply pin is connected"
}

# Find the worst setup slack at an instance's outputs
proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Count the cells of each threshold voltage, fill and taps left out
proc count_flavours {} {
  set count(R) 0
  set count(L) 0
  set count(SL) 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      continue
    }
    incr count($flavour)
  }
  return [array get count]
}

proc logic_cell_count {} {
  array set count [count_flavours]
  return [expr {$count(R) + $count(L) + $count(SL)}]
}


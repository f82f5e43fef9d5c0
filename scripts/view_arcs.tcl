# Top timing view against the routed top

# Each port gets two figures, counted from the clock edge at the clk pin: the latest and
# earliest arrival at an output, or the setup and hold that an input needs at its pin,
# uncertainty aside. Both sides read the same constraints.
set platform_dir $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set side $::env(VIEW_SIDE)
set result_dir $::env(RESULT_DIR)
set_thread_count $::env(THREADS)

# Read the technology and this corner's cells, by the releases that the flow reads; the
# view's side needs them for the driving cells of the constraints
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
if {$side eq "layout"} {
  foreach vt {R L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::env(BANK_LEF)
  read_liberty $::env(BANK_LIB)
  read_db $result_dir/6_final.odb
  read_spef $result_dir/6_final.spef
} else {
  # Wrap the view in a design whose ports carry the top's names, so that the same
  # constraints apply
  read_lef $result_dir/abstract/purlin_l2.lef
  read_liberty $::env(TOP_VIEW_LIB)
  set widths [dict create]
  set order {}
  foreach pin [get_lib_pins -of_objects [get_lib_cells */purlin_l2]] {
    set name [get_name $pin]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    if {![dict exists $widths $name]} {
      lappend order $name [get_property $pin direction]
      dict set widths $name -1
    }
    dict set widths $name [expr {max([dict get $widths $name], $bit)}]
  }
  set declarations {}
  set connections {}
  foreach {name direction} $order {
    set width [dict get $widths $name]
    set range [expr {$width >= 0 ? "\[$width:0\] " : ""}]
    lappend declarations "  [expr {$direction eq "input" ? "input" : "output"}] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper $::env(VIEW_DIR)/purlin_l2_view_[string tolower $corner].v
  set file [open $wrapper w]
  puts $file "module purlin_l2_view ([join [dict keys $widths] {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  purlin_l2 u_view (\n[join $connections ",\n"]\n  );"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design purlin_l2_view
}

# Read the constraints, with the clock propagated
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$side eq "layout"} {
  # Read the parasitics again, since a port load set after them is not timed until then
  read_spef $result_dir/6_final.spef
}

# Report each port, and on the view's side set it beside the layout's figure
set clock [get_clocks clk]
set period [get_property $clock period]
# Add back the functional clock uncertainty of the constraints
set setup_uncertainty 27
set hold_uncertainty 8
set figures {}
foreach name $::env(VIEW_PORTS) {
  set port [get_ports $name]
  set arrival_max [get_property $port arrival_max]
  set arrival_min [get_property $port arrival_min]
  if {[get_property $port direction] eq "output"} {
    lappend figures $name late_arrival $arrival_max $name early_arrival $arrival_min
  } else {
    set setup [expr {$period - $setup_uncertainty - $arrival_max - [get_property $port slack_max]}]
    set hold [expr {$arrival_min - [get_property $port slack_min] - $hold_uncertainty}]
    lappend figures $name setup $setup $name hold $hold
  }
}
set report [open $::env(VIEW_REPORT) w]
if {$side eq "layout"} {
  foreach {name kind value} $figures {
    puts $report [format "%s %s %.1f" $name $kind $value]
  }
} else {
  set layout [dict create]
  set file [open $::env(VIEW_AGAINST)]
  foreach line [split [string trim [read $file]] "\n"] {
    lassign $line name kind value
    dict set layout "$name $kind" $value
  }
  close $file
  puts $report [format "%-20s %-14s %9s %9s %9s" "$corner port" figure layout view difference]
  foreach {name kind value} $figures {
    set routed [dict get $layout "$name $kind"]
    puts $report [format "%-20s %-14s %9.1f %9.1f %9.1f" $name $kind $routed $value [expr {$value - $routed}]]
  }
}
close $report
puts "wrote $::env(VIEW_REPORT)"

# Bank scan stitching

source [file join [file dirname [info script]] common.tcl]
load_stage 4_place

set block [ord::get_db_block]

# Find the net on an instance pin, making one if the pin is open
proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Find a port, giving it a net if it is open
proc connected_port {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $port
}

# Remove a net that drives nothing, with the cells that drove only it
# The scan outputs are tied low in the RTL, through a tie cell and often a buffer.
proc drop_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    puts "removed [$inst getName] ([[$inst getMaster] getName]) from the tied scan output"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_dead_logic $input
  }
}

# Collect the scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set flop_count [llength $flops]
puts "stitching $flop_count scan flops into $scan_chains chains"

# Split the flops into strips of equal count from west to east
set flops [lsort -real -index 1 $flops]
set per_chain [expr {int(ceil(double($flop_count) / $scan_chains))}]

# Order each strip as a loop from the spine edge and back
# The west half of a strip is walked south and its east half north, in bands that alternate
# direction, so every chain starts and ends near its pins on the north edge.
proc loop_order {strip} {
  global bank_height scan_band
  set strip [lsort -real -index 1 $strip]
  set half [expr {[llength $strip] / 2}]
  set order {}
  foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {south north} {
    set bands {}
    foreach flop $part {
      set band [expr {int(($bank_height - [lindex $flop 2]) / $scan_band)}]
      dict lappend bands $band $flop
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$direction eq "north"} {
      set band_keys [lreverse $band_keys]
    }
    set step 0
    foreach band $band_keys {
      set row [lsort -real -index 1 [dict get $bands $band]]
      if {$step % 2} {
        set row [lreverse $row]
      }
      set order [concat $order $row]
      incr step
    }
  }
  return $order
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set order [lmap flop [loop_order $strip] {lindex $flop 0}]

  # Keep a synchronizer stage off the end of the chain
  if {[string match $sync_pattern [[lindex $order end] getName]]} {
    set index [llength $order]
    while {[incr index -1] > 0 && [string match $sync_pattern [[lindex $order $index] getName]]} {}
    set moved [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $moved]]
  }

  # Join scan_in, the flops and scan_out
  set in_port [connected_port "$scan_in_port\[$chain\]"]
  set previous [$in_port getNet]
  foreach inst $order {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $previous
    set previous [net_of $inst QN]
  }
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    drop_dead_logic $old_net
  }

  # Drive scan_out through a buffer at its pin, never straight from the last flop
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_master] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set out_net [odb::dbNet_create $block "scan_out_net_$chain"]
  [$buffer findITerm Y] connect $out_net
  $out_port connect $out_net
  set pin_x [[[lindex [$out_port getBPins] 0] getBBox] xMin]
  $buffer setLocation $pin_x [dbu [expr {$bank_height - $core_top_margin - 0.27}]]
  $buffer setPlacementStatus PLACED
  puts "chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Buffer the scan enable and other wide nets
# The functional constraints hold scan_en constant, which hides its slews from repair, so the
# case is lifted while its tree is built, and the tree is kept from later repairs. Its slews are
# held well under the library's 320 ps here, since the routed wires come out longer.
unset_case_analysis [get_ports $scan_enable_port]
set_max_fanout $scan_enable_fanout [current_design]
set_max_transition $scan_enable_slew [current_design]
estimate_parasitics -placement
repair_design
set enable_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
puts "scan enable port drives $enable_loads pins"
if {$enable_loads > $scan_enable_fanout} {
  error "scan enable has no buffer tree"
}
set tree_nets [list [[$block findBTerm $scan_enable_port] getNet]]
set tree_cells {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
  foreach iterm [[lindex $tree_nets $index] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend tree_cells [get_cells [$inst getName]]
      lappend tree_nets [[$inst findITerm Y] getNet]
    }
  }
}
set_dont_touch [concat $tree_cells [lmap net $tree_nets {get_nets [$net getName]}]]
puts "scan enable tree: [llength $tree_cells] buffers and inverters kept"

detailed_placement
check_placement
save_stage 5_stitch
write_verilog $result_dir/5_stitch.v

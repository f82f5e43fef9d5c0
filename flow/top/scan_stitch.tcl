# Top scan stitching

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

# Find a port's net, giving the port one if it is open
proc port_net {name} {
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
  return $net
}

# Remove a net that drives nothing, with the cells that drove only it
# The top's own scan outputs are tied low in the RTL, through a tie cell and often a buffer.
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
    puts "removed [$inst getName] ([[$inst getMaster] getName]) from a tied scan output"
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    drop_dead_logic $input
  }
}

# Collect the top's scan flops with their places; the banks stitch their own
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
set flop_count [llength $flops]
puts "stitching $flop_count scan flops into $scan_chains chains"

# Split the spine into strips of equal count from west to east
set flops [lsort -real -index 1 $flops]
set per_chain [expr {int(ceil(double($flop_count) / $scan_chains))}]
set spine_middle [expr {([um [[$block getDieArea] yMax]]) / 2.0}]

# Order a strip as a loop from its edge and back
# The west half of the chains have their ports on the west edge, the east half on the east edge.
# A chain runs out along the lower half of the spine in bands that alternate direction, and
# returns along the upper half, so it starts and ends near its ports.
proc loop_order {strip from_west} {
  global scan_band spine_middle
  set order {}
  foreach half {lower upper} {
    set part {}
    foreach flop $strip {
      if {($half eq "lower") == ([lindex $flop 2] < $spine_middle)} {
        lappend part $flop
      }
    }
    set bands {}
    foreach flop $part {
      dict lappend bands [expr {int([lindex $flop 1] / $scan_band)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$from_west != ($half eq "lower")} {
      set keys [lreverse $keys]
    }
    set step 0
    foreach band $keys {
      set column [lsort -real -index 2 [dict get $bands $band]]
      if {$step % 2} {
        set column [lreverse $column]
      }
      set order [concat $order $column]
      incr step
    }
  }
  return $order
}

for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [expr {$scan_first_chain + $index}]
  set strip [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
  set order [lmap flop [loop_order $strip [expr {$index < $scan_chains / 2}]] {lindex $flop 0}]

  # Join scan_in, the flops and scan_out
  set previous [port_net "$scan_in_port\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [net_of $inst QN]
  }
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    drop_dead_logic $old_net
  }
  $out_port connect $previous
  puts "chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

# Fail on a scan flop left with an open scan input
set open 0
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open > 0} {
  error "$open scan flops have an open scan input"
}

# Buffer the scan enable and other wide nets
route_port_nets
set_max_fanout $scan_enable_fanout [current_design]
estimate_parasitics -placement
set_dont_use $slvt_cells
repair_design
set enable_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
puts "scan enable port drives $enable_loads pins"
if {$enable_loads > $scan_enable_fanout} {
  error "scan enable has no buffer tree"
}

detailed_placement
check_placement
save_stage 5_stitch
write_verilog $result_dir/5_stitch.v

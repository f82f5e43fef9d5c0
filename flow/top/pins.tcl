# Top pin order

# Expand a port into its bits, least significant first
proc bits {name} {
  set ports [lsort -dictionary [lmap term [get_ports -quiet $name] {get_full_name $term}]]
  if {[llength $ports] == 0} {
    set ports [lsort -dictionary [lmap term [get_ports -quiet "$name\\\[*\\\]"] {get_full_name $term}]]
  }
  if {[llength $ports] == 0} {
    error "no port matches $name"
  }
  return $ports
}

# Expand groups of ports into bits
proc group_bits {groups} {
  set names {}
  foreach group $groups {
    foreach port $group {
      lappend names {*}[bits $port]
    }
  }
  return $names
}

# Interleave two data buses bit by bit, with a byte enable after each byte
# The core and the mesh slice their datapaths by bit, so write and read bit i sit side by side.
proc data_bits {first_bus second_bus enable first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend names "$first_bus\[$bit\]" "$second_bus\[$bit\]"
    if {$enable ne "" && $bit % 8 == 7} {
      lappend names "$enable\[[expr {$bit / 8}]\]"
    }
  }
  return $names
}

# Find the M7 tracks that no supply strap covers
# The straps repeat at the M7 strap pitch from the core's west edge, the offset naming the centre
# of the first VDD strap; a pin keeps a track clear of them.
proc free_tracks {from to} {
  global m7_strap_width m7_strap_spacing m7_strap_pitch m7_strap_offset edge_margin
  set pitch 0.064
  set offset 0.016
  set covered [expr {2 * $m7_strap_width + $m7_strap_spacing}]
  set tracks {}
  for {set k [expr {int(ceil(($from - $offset) / $pitch))}]} {$offset + $k * $pitch <= $to} {incr k} {
    set x [expr {$offset + $k * $pitch}]
    set phase [expr {fmod($x - $edge_margin - $m7_strap_offset + $m7_strap_width / 2.0 + 100 * $m7_strap_pitch, $m7_strap_pitch)}]
    if {$phase < $covered + $pitch || $phase > $m7_strap_pitch - $pitch} {
      continue
    }
    lappend tracks $x
  }
  return $tracks
}

# Place a list of pins on an edge from a start x, going west or east, one pin pitch apart
proc place_row {names start direction y} {
  global port_layer port_pin_size port_pin_pitch
  set step [expr {$direction eq "east" ? 1 : -1}]
  set x [expr {0.016 + round(($start - 0.016) / 0.064) * 0.064}]
  foreach name $names {
    while {[llength [free_tracks [expr {$x - 0.001}] [expr {$x + 0.001}]]] == 0} {
      set x [expr {$x + $step * 0.064}]
    }
    place_pin -pin_name $name -layer $port_layer -location [list $x $y] -pin_size $port_pin_size
    lappend ::pin_order [list $name $x]
    set x [expr {$x + $step * $port_pin_pitch}]
  }
  return $x
}

# Place one port's pins on an edge around its middle
# The west part runs west from the middle and the east part east, with the middle pins
# (clock and reset on the south edge) in between.
proc place_port {edge west middle east} {
  global die_width die_height port_pin_size port_pin_pitch
  set length [lindex $port_pin_size 1]
  set y [expr {$edge eq "south" ? $length / 2.0 : $die_height - $length / 2.0}]
  set centre [expr {$die_width / 2.0}]
  set half [expr {[llength $middle] * $port_pin_pitch / 2.0}]
  set first [expr {$centre - $half}]
  place_row $middle $first east $y
  set west_end [place_row [lreverse $west] [expr {$first - $port_pin_pitch}] west $y]
  set east_end [place_row $east [expr {$first + [llength $middle] * $port_pin_pitch}] east $y]
  puts [format "%s edge: %d pins from x = %.3f to %.3f um" $edge \
    [expr {[llength $west] + [llength $middle] + [llength $east]}] $west_end $east_end]
}

set pin_order {}

# Place the core port on the south edge, request control west and response control east of the clock
set core_west [concat [data_bits core_req_wdata core_rsp_data core_req_be 0 127] \
  [group_bits {{core_req_valid core_req_ready core_req_op core_req_id core_req_wtag core_req_addr}}]]
set core_east [concat \
  [group_bits {{core_rsp_valid core_rsp_ready core_rsp_op core_rsp_id core_rsp_tag core_rsp_last core_rsp_err core_inv_valid core_inv_addr}}] \
  [data_bits core_req_wdata core_rsp_data core_req_be 128 255]]
place_port south $core_west [list $clock_port $reset_port] $core_east

# Place the mesh port on the north edge, outbound control west and inbound control east
set mesh_west [concat [data_bits mesh_tx_data mesh_rx_data "" 0 127] \
  [group_bits {{mesh_tx_valid mesh_tx_class mesh_tx_op mesh_tx_txn mesh_tx_tag mesh_tx_poison mesh_tx_last mesh_tx_credit mesh_tx_active mesh_tx_addr}}]]
set mesh_east [concat \
  [group_bits {{mesh_rx_valid mesh_rx_class mesh_rx_op mesh_rx_txn mesh_rx_tag mesh_rx_poison mesh_rx_last mesh_rx_credit mesh_rx_active mesh_rx_addr}}] \
  [data_bits mesh_tx_data mesh_rx_data "" 128 255]]
place_port north $mesh_west {} $mesh_east

# Place scan and test ports on the west and east edges, level with the spine
# Each edge takes the chains of the banks on its half and two of the top's own chains.
proc chain_bits {chains} {
  global scan_in_port scan_out_port
  set names {}
  foreach chain $chains {
    lappend names "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]"
  }
  return $names
}
proc bank_chains {banks} {
  set chains {}
  foreach bank $banks {
    for {set chain 0} {$chain < 4} {incr chain} {
      lappend chains [expr {4 * $bank + $chain}]
    }
  }
  return $chains
}
set side_west [concat [list $scan_enable_port test_mode] [chain_bits [concat [bank_chains {0 1 4 5}] {32 33}]]]
set side_east [chain_bits [concat [bank_chains {2 3 6 7}] {34 35}]]
set spine_middle [expr {$south_y + $bank_height + $spine_height / 2.0}]
foreach edge {west east} names [list $side_west $side_east] {
  set x [expr {$edge eq "west" ? [lindex $side_pin_size 0] / 2.0 : $die_width - [lindex $side_pin_size 0] / 2.0}]
  set y [expr {$spine_middle - ([llength $names] - 1) * $side_pin_pitch / 2.0}]
  set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
  foreach name $names {
    place_pin -pin_name $name -layer $side_layer -location [list $x $y] -pin_size $side_pin_size
    lappend pin_order [list $name $y]
    set y [expr {$y + $side_pin_pitch}]
  }
  puts [format "%s edge: %d pins around y = %.3f um" $edge [llength $names] $spine_middle]
}

# Fail on a port that the order leaves out or places twice
set placed [lmap entry $pin_order {lindex $entry 0}]
if {[llength [lsort -unique $placed]] != [llength $placed]} {
  error "a port is placed twice"
}
set missing {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[lsearch -exact $placed $name] < 0} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "ports without a place in the pin order: $missing"
}
puts "placed [llength $placed] pins"

# Write the pin order for the integration notes
set order_file [open $result_dir/pin_order.tsv w]
puts $order_file "pin\tedge\tlayer\tposition_um"
foreach port [[ord::get_db_block] getBTerms] {
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      set layer [[$box getTechLayer] getName]
      if {$y < 1} {
        puts $order_file [format "%s\tsouth\t%s\t%.3f" [$port getName] $layer $x]
      } elseif {$y > $die_height - 1} {
        puts $order_file [format "%s\tnorth\t%s\t%.3f" [$port getName] $layer $x]
      } elseif {$x < 1} {
        puts $order_file [format "%s\twest\t%s\t%.3f" [$port getName] $layer $y]
      } else {
        puts $order_file [format "%s\teast\t%s\t%.3f" [$port getName] $layer $y]
      }
    }
  }
}
close $order_file

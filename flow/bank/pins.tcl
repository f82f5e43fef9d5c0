# Bank pin order

# Expand a port into its bits, most significant last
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

# Make data slots for one half of the beat
# Each slot holds one bit of the two input beats on M5 and of the two output beats on M3,
# so that the bank's datapath is sliced the same way as its pins; a byte enable follows each byte.
proc data_slots {first last} {
  global pin_slot_pitch
  set slots {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend slots [list $pin_slot_pitch "req_wdata\[$bit\]" "fill_data\[$bit\]" "rsp_data\[$bit\]" "tx_data\[$bit\]"]
    if {$bit % 8 == 7} {
      lappend slots [list $pin_slot_pitch "req_be\[[expr {$bit / 8}]\]" - - -]
    }
  }
  return $slots
}

# Make control slots, inputs on M5 and outputs on M3
proc control_slots {groups} {
  global pin_slot_pitch
  set inputs {}
  set outputs {}
  foreach group $groups {
    foreach port $group {
      foreach bit [bits $port] {
        if {[get_property [get_ports $bit] direction] eq "input"} {
          lappend inputs $bit
        } else {
          lappend outputs $bit
        }
      }
    }
  }
  set slots {}
  set count [expr {max(([llength $inputs] + 1) / 2, ([llength $outputs] + 1) / 2)}]
  for {set slot 0} {$slot < $count} {incr slot} {
    set names {}
    foreach list [list $inputs $inputs $outputs $outputs] offset {0 1 0 1} {
      set name [lindex $list [expr {2 * $slot + $offset}]]
      lappend names [expr {$name eq "" ? "-" : $name}]
    }
    lappend slots [list $pin_slot_pitch {*}$names]
  }
  return $slots
}

# Order the groups from west to east
set west_control {
  {rsp_valid rsp_op rsp_id rsp_tag rsp_last rsp_err rsp_credit}
  {req_valid req_op req_id req_beat req_wtag req_credit req_set req_tag}
  {probe_valid probe_resident probe_tagged}
  {err_valid err_kind err_set err_way err_inj_done}
  {cfg_inj_arm cfg_inj_kind cfg_inj_double cfg_inj_lane cfg_inj_pos0 cfg_inj_pos1}
  {rst_n ready scan_en test_mode scan_in scan_out}
}
set east_control {
  {snp_valid snp_op snp_txn snp_set snp_tag snp_credit}
  {inv_valid inv_line inv_credit}
  {fill_valid fill_op fill_slot fill_tag fill_poison fill_last fill_credit}
  {tx_req tx_gnt tx_valid tx_class tx_op tx_txn tx_tag tx_poison tx_last tx_addr}
}
set slots [concat [data_slots 0 127] [control_slots $west_control] \
  [list [list $pin_slot_pitch $clock_port - - -]] \
  [control_slots $east_control] [data_slots 128 255]]

# Centre the row of slots on the edge
set span 0.0
foreach slot $slots {
  set span [expr {$span + [lindex $slot 0]}]
}
set x [expr {floor(($bank_width - $span) / 2.0 / $pin_slot_pitch) * $pin_slot_pitch}]
if {$x < 0} {
  error [format "pins need %.1f um of edge, %.1f available" $span $bank_width]
}
puts [format "pins span %.3f um from x = %.3f" $span $x]

# Place each pin on its track
# Offsets put M5 pins on tracks 0 and 5 and M3 pins on tracks 3 and 9 of a slot.
set offsets {0.012 0.252 0.117 0.333}
set layers {M5 M5 M3 M3}
set sizes {{0.024 0.48} {0.024 0.48} {0.018 0.48} {0.018 0.48}}
set placed {}
foreach slot $slots {
  set pitch [lindex $slot 0]
  set base $x
  foreach name [lrange $slot 1 end] offset $offsets layer $layers size $sizes {
    if {$name eq "-"} {
      continue
    }
    place_pin -pin_name $name -layer $layer -location [list [expr {$base + $offset}] [expr {$bank_height - $pin_length / 2.0}]] -pin_size $size
    lappend placed $name
  }
  set x [expr {$x + $pitch}]
}

# Fail on a port that the order leaves out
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
puts "placed [llength $placed] pins on the north edge"

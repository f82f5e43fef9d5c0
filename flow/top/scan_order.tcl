# Top scan order by clock tree node (a trial step, sourced by the clock tree stage only where
# scan_order_by_clock is set)

# The top's own chains were stitched by location before the tree existed, so most hops join
# flops under different tree nodes, and the 5% OCV on both branches needs hold padding at the
# fast corner. Each chain keeps its flops and ports, but visits them leaf by leaf and crosses
# between nodes rarely, as the bank's trial step does. The banks' chains pass through the top
# on their own ports and are left alone.

set block [ord::get_db_block]
if {![info exists scan_node_penalty]} {
  set scan_node_penalty 5.0
}

# Find the scan load that a net reaches through buffers and inverters: a scan input, or the
# chain's scan output port, as a kind (si or port) and the pin
# Setup repair has put inverter pairs on some flop outputs. Each net that feeds a scan load
# keeps it below, so the inversions along a chain stay as many as before.
proc scan_load {net chain} {
  global scan_out_port
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq "$scan_out_port\[$chain\]"} {
        return [list port $bterm]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list si $iterm]
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  error "chain $chain: no scan load behind net [$net getName]"
}

# Centre of a flop, in database units, and the distance between two points
proc flop_place {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Walk the flops of one leaf from a point, nearest first, then undo crossings (2-opt)
proc leaf_walk {flops start} {
  set walk {}
  set point $start
  while {[llength $flops] > 0} {
    set nearest 0
    for {set index 1} {$index < [llength $flops]} {incr index} {
      if {[distance [flop_place [lindex $flops $index]] $point] < [distance [flop_place [lindex $flops $nearest]] $point]} {
        set nearest $index
      }
    }
    lappend walk [lindex $flops $nearest]
    set point [flop_place [lindex $flops $nearest]]
    set flops [lreplace $flops $nearest $nearest]
  }
  set places [concat [list $start] [lmap inst $walk {flop_place $inst}]]
  set count [llength $places]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $count - 2} {incr i} {
      for {set j [expr {$i + 2}]} {$j < $count} {incr j} {
        set a [lindex $places $i]
        set b [lindex $places [expr {$i + 1}]]
        set c [lindex $places $j]
        set gain [expr {[distance $a $b] - [distance $a $c]}]
        if {$j + 1 < $count} {
          set e [lindex $places [expr {$j + 1}]]
          set gain [expr {$gain + [distance $c $e] - [distance $b $e]}]
        }
        if {$gain > 0} {
          set places [concat [lrange $places 0 $i] [lreverse [lrange $places [expr {$i + 1}] $j]] [lrange $places [expr {$j + 1}] end]]
          set walk [concat [lrange $walk 0 [expr {$i - 1}]] [lreverse [lrange $walk $i [expr {$j - 1}]]] [lrange $walk $j end]]
          set improved 1
        }
      }
    }
  }
  return $walk
}

# Name the tree node above a flop's leaf: the net at the clock input of the leaf's driver
# (a buffer's A, or a clock gate's CLK)
proc leaf_parent {inst} {
  set leaf [[$inst findITerm CLK] getNet]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
          return [[$input getNet] getName]
        }
      }
    }
  }
  return [$leaf getName]
}

# Cost of a hop: its length, and a penalty where it joins flops of different tree nodes
proc hop_cost {places nodes i j penalty} {
  set cost [distance [lindex $places $i] [lindex $places $j]]
  if {[lindex $nodes $i] ne [lindex $nodes $j]} {
    set cost [expr {$cost + $penalty}]
  }
  return $cost
}

# Shorten the chain by 2-opt, candidates taken from the grid cells around each flop; the first
# flop stays first
proc untangle {order penalty} {
  set places [lmap inst $order {flop_place $inst}]
  set nodes [lmap inst $order {leaf_parent $inst}]
  set count [llength $order]
  set cell [dbu 5.0]
  for {set pass 0} {$pass < 30} {incr pass} {
    set grid [dict create]
    for {set k 0} {$k < $count} {incr k} {
      lassign [lindex $places $k] x y
      dict lappend grid [list [expr {$x / $cell}] [expr {$y / $cell}]] $k
    }
    set improved 0
    for {set a 0} {$a < $count - 1} {incr a} {
      set b [expr {$a + 1}]
      lassign [lindex $places $a] x y
      set gx [expr {$x / $cell}]
      set gy [expr {$y / $cell}]
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          set key [list [expr {$gx + $dx}] [expr {$gy + $dy}]]
          if {![dict exists $grid $key]} {
            continue
          }
          foreach j [dict get $grid $key] {
            if {$j <= $b} {
              continue
            }
            set old [hop_cost $places $nodes $a $b $penalty]
            set new [hop_cost $places $nodes $a $j $penalty]
            if {$j + 1 < $count} {
              set old [expr {$old + [hop_cost $places $nodes $j [expr {$j + 1}] $penalty]}]
              set new [expr {$new + [hop_cost $places $nodes $b [expr {$j + 1}] $penalty]}]
            }
            if {$new < $old} {
              set places [concat [lrange $places 0 $a] [lreverse [lrange $places $b $j]] [lrange $places [expr {$j + 1}] end]]
              set nodes [concat [lrange $nodes 0 $a] [lreverse [lrange $nodes $b $j]] [lrange $nodes [expr {$j + 1}] end]]
              set order [concat [lrange $order 0 $a] [lreverse [lrange $order $b $j]] [lrange $order [expr {$j + 1}] end]]
              incr improved
              break
            }
          }
        }
      }
    }
    if {$improved == 0} {
      break
    }
  }
  return $order
}

for {set index 0} {$index < $scan_chains} {incr index} {
  set chain [expr {$scan_first_chain + $index}]

  # Trace the chain, noting the net that feeds each scan load
  set net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
  set order {}
  set feeds {}
  while 1 {
    lassign [scan_load $net $chain] kind load
    if {$kind eq "port"} {
      lappend feeds [$load getNet]
      set end_port $load
      break
    }
    lappend feeds [$load getNet]
    lappend order [$load getInst]
    set net [[[$load getInst] findITerm QN] getNet]
  }

  # Group the flops by the leaf net at their clock pin
  set leaf_of [dict create]
  foreach inst $order {
    dict lappend leaf_of [[[$inst findITerm CLK] getNet] getName] $inst
  }

  # Walk the leaves from the chain's first flop, always to the leaf with the nearest flop
  set point [flop_place [lindex $order 0]]
  set new_order {}
  set left [dict keys $leaf_of]
  while {[llength $left] > 0} {
    set best ""
    set best_distance inf
    foreach leaf $left {
      foreach inst [dict get $leaf_of $leaf] {
        set gap [distance [flop_place $inst] $point]
        if {$gap < $best_distance} {
          set best $leaf
          set best_distance $gap
        }
      }
    }
    set left [lsearch -all -inline -exact -not $left $best]
    set walk [leaf_walk [dict get $leaf_of $best] $point]
    lappend new_order {*}$walk
    set point [flop_place [lindex $walk end]]
  }
  set new_order [untangle $new_order [dbu $scan_node_penalty]]

  # Keep a synchronizer stage off the end of the chain
  if {[string match $sync_pattern [[lindex $new_order end] getName]]} {
    set position [llength $new_order]
    while {[incr position -1] > 0 && [string match $sync_pattern [[lindex $new_order $position] getName]]} {}
    set moved [lindex $new_order $position]
    set new_order [concat [lreplace $new_order $position $position] [list $moved]]
  }

  # Count the hops between tree nodes and the length along the chain, before and after
  set changes {}
  set lengths {}
  foreach chain_order [list $order $new_order] {
    set count 0
    set length 0
    set previous ""
    foreach inst $chain_order {
      set node [leaf_parent $inst]
      if {$previous ne ""} {
        if {$node ne $previous} {
          incr count
        }
        set length [expr {$length + [distance [flop_place $inst] [flop_place $previous_inst]]}]
      }
      set previous $node
      set previous_inst $inst
    }
    lappend changes $count
    lappend lengths [format %.0f [um $length]]
  }

  # Hang each scan input on the net that fed the old successor of the flop before it, so that
  # every feeding net keeps exactly one scan load and no net gains fanout
  set feed_of [dict create]
  foreach inst $order feed [lrange $feeds 1 end] {
    dict set feed_of [$inst getName] $feed
  }
  set previous_feed [lindex $feeds 0]
  foreach inst $new_order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_feed
    set previous_feed [dict get $feed_of [$inst getName]]
  }
  if {[$end_port getNet] ne $previous_feed} {
    $end_port disconnect
    $end_port connect $previous_feed
  }
  puts "chain $chain: [llength $new_order] flops on [dict size $leaf_of] clock leaves, [lindex $changes 0] hops between tree nodes before and [lindex $changes 1] after, [lindex $lengths 0] um between flops before and [lindex $lengths 1] um after"
}

# Top floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_libraries
read_verilog $netlist
link_design $design
read_constraints
set block [ord::get_db_block]

# Take the bank's outline from its abstract
set master [[ord::get_db] findMaster $bank_master]
if {$master eq "NULL"} {
  error "no abstract of $bank_master"
}
set bank_width [um [$master getWidth]]
set bank_height [um [$master getHeight]]
foreach {value step what} [list $bank_width $bank_step_x "bank width" $bank_height $band_pitch "bank height" \
    $channel_width $bank_step_x "channel width" $spine_height $south_step_y "spine height less 4.32 um"] {
  if {$what eq "spine height less 4.32 um"} {
    set value [expr {$value - $north_offset_y}]
  }
  set steps [expr {$value / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    error [format "%s %.3f um is not a multiple of %.3f um" $what $value $step]
  }
}
if {$channel_width > $channel_limit} {
  error [format "channel of %.3f um exceeds %.1f um" $channel_width $channel_limit]
}

# Size the die from the bank: four banks and three channels across, two rows and the spine up
set die_width [expr {2 * $edge_margin + 4 * $bank_width + 3 * $channel_width}]
set die_height [expr {$south_margin + 2 * $bank_height + $spine_height + $north_margin}]
set south_y $south_margin
set north_y [expr {$south_y + $bank_height + $spine_height}]
puts [format "bank %.3f x %.3f um, die %.3f x %.3f um, spine %.3f um from y = %.3f" \
  $bank_width $bank_height $die_width $die_height $spine_height [expr {$south_y + $bank_height}]]

# Make the outline, rows and tracks
# The core spans the banks' width, so that the grid's straps cover every bank.
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $edge_margin 0 [expr {$die_width - $edge_margin}] $die_height] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Place banks 0 to 3 west to east in R0, and banks 4 to 7 above them in MX
# Each north copy stands straight above its south partner, so that every pin keeps its x
# and the spine's buses run straight across.
set banks [bank_copies]
if {[llength $banks] != 8} {
  error "expected u_bank0 to u_bank7, found [llength $banks] copies of $bank_master"
}
foreach inst $banks {
  regexp {([0-9]+)$} [$inst getName] -> number
  set column [expr {$number % 4}]
  set x [expr {$edge_margin + $column * ($bank_width + $channel_width)}]
  if {$number < 4} {
    set y $south_y
    set orient R0
  } else {
    set y $north_y
    set orient MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "bank %-8s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
check_banks

# Keep rows in the spine only, clear of the banks' pin edges
# Channels and margins stay plain: the top's logic lives in the spine.
set spine_bottom [expr {$south_y + $bank_height + $bank_row_halo}]
set spine_top [expr {$north_y - $bank_row_halo}]
set kept 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] < $spine_bottom - 1e-6 || [um [$box yMax]] > $spine_top + 1e-6} {
    odb::dbRow_destroy $row
  } else {
    incr kept
  }
}
puts [format "kept %d rows in the spine, %.3f to %.3f um" $kept $spine_bottom $spine_top]

# Insert taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master -halo_width_x 0 -halo_width_y 0

# Block the unreserved M6 over every bank
# Seven bands of 8.64 um at the 25.92 um pitch are left to the top; they are symmetric
# about the bank's centre line, so an MX copy keeps them where an R0 copy has them.
# The bank's own M6 supply pins are left out of the blockage, since the grid's vias land on them.
set m6 [[ord::get_db_tech] findLayer $reserved_layer]
proc power_spans {master layer} {
  set spans {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer} {
          lappend spans [list [um [$box yMin]] [um [$box yMax]]]
        }
      }
    }
  }
  return [lsort -real -index 0 $spans]
}
set power_spans [power_spans $master $m6]
set free_spans {}
set bottom 0.0
for {set band 0} {$band <= $band_count} {incr band} {
  set top [expr {$band < $band_count ? ($band + 0.5) * $band_pitch - $band_height / 2.0 : $bank_height}]
  set start $bottom
  foreach span $power_spans {
    lassign $span y1 y2
    if {$y1 >= $start && $y2 <= $top} {
      if {$y1 > $start} {
        lappend free_spans [list $start $y1]
      }
      set start $y2
    }
  }
  if {$top > $start} {
    lappend free_spans [list $start $top]
  }
  set bottom [expr {$top + $band_height}]
}
set blockages 0
foreach inst $banks {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  foreach span $free_spans {
    lassign $span y1 y2
    if {[$inst getOrient] eq "MX"} {
      lassign [list [expr {$bank_height - $y2}] [expr {$bank_height - $y1}]] y1 y2
    }
    odb::dbObstruction_create $block $m6 [dbu $x0] [dbu [expr {$y0 + $y1}]] \
      [dbu [expr {$x0 + $bank_width}]] [dbu [expr {$y0 + $y2}]]
    incr blockages
  }
}
puts "blocked the unreserved $reserved_layer over 8 banks with $blockages rectangles"

# Set the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the pins
source [file join $flow_dir pins.tcl]

save_stage 1_floorplan

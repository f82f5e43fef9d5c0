# Bank abstract and timing view of one corner

source [file join [file dirname [info script]] common.tcl]
read_libraries
read_db $result_dir/6_final.odb

set view_dir $result_dir/abstract
set staging_dir $result_dir/abstract_[string tolower $corner]
file mkdir $view_dir $staging_dir
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Time the routed bank from the view constraints, which leave the ports undriven
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $result_dir/6_final.spef
set view_name l2_bank_[string tolower $corner]
write_timing_model -library_name $view_name -cell_name $design $staging_dir/$view_name.lib

# Obstruct the bank's layers for the top, but for the reserved M6 bands and the pin row
# The band obstructions keep the bank's own router out; the abstract must show the opposite.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set width [dbu $bank_width]
set pin_row [dbu [expr {$bank_height - 2 * $pin_length}]]
foreach name {M1 M2 M3 M4 M5} {
  set top [expr {$name in {M3 M5} ? $pin_row : [dbu $bank_height]}]
  odb::dbObstruction_create $block [$tech findLayer $name] 0 0 $width $top
}
set m6 [$tech findLayer $reserved_layer]
set m6_spacing [um [$m6 getSpacing]]
set straps {}
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $m6 && [$box getDX] > [$box getDY]} {
        lappend straps [list [um [$box yMin]] [um [$box yMax]]]
      }
    }
  }
}

# Leave the supply straps out of the M6 obstruction, with the layer's spacing around them
# The top's grid lands its vias on these pins, which must not sit in an obstruction. The
# abstract writer merges the straps into the obstruction of their layer, so its M6 list is
# replaced afterwards by these rectangles.
set m6_rects {}
set bottom 0
for {set band 0} {$band <= $band_count} {incr band} {
  set top [expr {$band < $band_count ? ($band + 0.5) * $band_pitch - $band_height / 2.0 : $bank_height}]
  set low $top
  set high $bottom
  foreach strap $straps {
    lassign $strap y1 y2
    if {$y1 >= $bottom && $y2 <= $top} {
      set low [expr {min($low, $y1 - $m6_spacing)}]
      set high [expr {max($high, $y2 + $m6_spacing)}]
    }
  }
  if {$low >= $high} {
    lappend m6_rects [list $bottom $top]
  } else {
    lappend m6_rects [list $bottom $low] [list $high $top]
  }
  set bottom [expr {$top + $band_height}]
}
write_abstract_lef $staging_dir/raw.lef

set source [open $staging_dir/raw.lef]
set lines [split [read $source] "\n"]
close $source
set sink [open $staging_dir/l2_bank.lef w]
set in_obs 0
set layer ""
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    puts $sink $line
    if {$layer eq $reserved_layer} {
      foreach rect $m6_rects {
        puts $sink [format "     RECT  0 %.3f %.3f %.3f ;" [lindex $rect 0] $bank_width [lindex $rect 1]]
      }
    }
    continue
  } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  }
  if {$in_obs && $layer eq $reserved_layer && [regexp {^\s*RECT} $line]} {
    continue
  }
  puts $sink $line
}
close $sink

# Move each view into place whole, since the top reads the folder while the bank is rebuilt
foreach name [list l2_bank.lef $view_name.lib] {
  file rename -force $staging_dir/$name $view_dir/$name
}
file delete -force $staging_dir
puts "wrote $view_dir/l2_bank.lef and $view_dir/$view_name.lib"

# Bank floorplan

source [file join [file dirname [info script]] common.tcl]

# Read the netlist
read_libraries
read_verilog $netlist
link_design $design
read_constraints

# Make the outline and rows
set core_top [expr {$bank_height - $core_top_margin}]
initialize_floorplan -die_area [list 0 0 $bank_width $bank_height] \
  -core_area [list 0 0 $bank_width $core_top] -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Remove the row on the far edge
# Its lower rail would be centred on the outline, so half of it and its vias would lie outside.
set block [ord::get_db_block]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == 0} {
    odb::dbRow_destroy $row
  }
}
puts [format "outline %.3f x %.3f um" $bank_width $bank_height]

# Find the macros by master and index
set tag_macros [by_index [macros_of $tag_master]]
set data_macros [by_index [macros_of $data_master]]
set check_macros [by_index [macros_of $check_master]]
if {[llength $tag_macros] != 2 || [llength $data_macros] != 8 || [llength $check_macros] != 4} {
  error "expected 2 tag, 8 data and 4 check macros, found [llength $tag_macros], [llength $data_macros] and [llength $check_macros]"
}
set data_width [um [[[lindex $data_macros 0] getMaster] getWidth]]
set data_height [um [[[lindex $data_macros 0] getMaster] getHeight]]
set check_width [um [[[lindex $check_macros 0] getMaster] getWidth]]
set tag_width [um [[[lindex $tag_macros 0] getMaster] getWidth]]
set tag_height [um [[[lindex $tag_macros 0] getMaster] getHeight]]

# Place one macro and its east-west mirror image
# Every macro has its pins on its west edge in R0, so MY turns them east; a mirrored copy
# flips the orientation so that both face the same channel from opposite sides.
proc place_pair {west east x y orient} {
  global bank_width
  set width [um [[$west getMaster] getWidth]]
  set mirror_x [expr {$bank_width - $x - $width}]
  set mirror_orient [expr {$orient eq "MY" ? "R0" : "MY"}]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation $orient -exact
  place_macro -macro_name [$east getName] -location [list $mirror_x $y] -orientation $mirror_orient -exact
}
set site_width 0.054
set centre_x [expr {$bank_width / 2.0}]
set upper_y [snap [expr {$data_height + $macro_stack_gap / 2.0}] $macro_grid_y]

# Place data pairs 0 and 3 up the sides, pins toward the middle
place_pair [lindex $data_macros 0] [lindex $data_macros 6] 0 0 MY
place_pair [lindex $data_macros 1] [lindex $data_macros 7] 0 $upper_y MY

# Place data pairs 1 and 2 on the far edge, their backs toward the side channels
# Data macros 3 and 4 abut at the centre line: a sliver between their M4 obstructions would
# break the M4 spacing rule.
set half_free [expr {$centre_x - 3 * $data_width}]
set pair1_low_x [snap [expr {$data_width + $side_channel_share * $half_free}] $site_width]
place_pair [lindex $data_macros 2] [lindex $data_macros 5] $pair1_low_x 0 MY
set pair1_high_x [expr {$centre_x - $data_width}]
place_pair [lindex $data_macros 3] [lindex $data_macros 4] $pair1_high_x 0 R0

# Place check macros 0 and 3 over the side channels, facing data macros 1 and 7
# Sitting at the height of check macros 1 and 2 keeps all four near the encoder at the middle.
set check0_x [expr {$pair1_low_x - $check_width}]
place_pair [lindex $check_macros 0] [lindex $check_macros 3] $check0_x $upper_y R0

# Stack check macros 1 and 2 on data macros 2 and 5, pin edges in line
set check1_x [expr {$pair1_low_x + $data_width - $check_width}]
place_pair [lindex $check_macros 1] [lindex $check_macros 2] $check1_x $upper_y MY

# Place the tag macros near the middle of the spine edge, pins facing the lookup channel
set tag_x [snap [expr {$centre_x - $tag_channel / 2.0 - $tag_width}] $site_width]
set tag_y [expr {floor(($core_top - $tag_top_margin - $tag_height) / $macro_grid_y) * $macro_grid_y}]
place_pair [lindex $tag_macros 0] [lindex $tag_macros 1] $tag_x $tag_y MY

check_macros
foreach inst [concat $data_macros $check_macros $tag_macros] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-40s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Cut rows around the macros and insert taps
# Row pieces narrower than the sliver width, as between the backs of check macros 0 and 1,
# go too: fed from few straps and reached only around the macros, they are poor places for logic.
cut_rows -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y -row_min_width $sliver_width -endcap_master $tap_master
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Keep strips at every macro pin edge free for hold buffers
# The strips are soft: global placement keeps logic out of them, while the legalizer and the
# hold repair after the clock tree may still use them.
foreach inst [concat $data_macros $check_macros $tag_macros] {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set x1 [expr {[um [$box xMax]] + $macro_halo_x}]
    set x2 [expr {$x1 + $hold_strip_width}]
  } else {
    set x2 [expr {[um [$box xMin]] - $macro_halo_x}]
    set x1 [expr {$x2 - $hold_strip_width}]
  }
  set strip [odb::dbBlockage_create $block [dbu $x1] [$box yMin] [dbu $x2] [$box yMax]]
  $strip setSoft
}

# Reserve the top's M6 bands
# Seven bands of 8.64 um at the 25.92 um pitch, centred on the pitch, are symmetric about the
# horizontal centre line and hold exactly a third of M6.
set m6 [[ord::get_db_tech] findLayer $reserved_layer]
for {set band 0} {$band < $band_count} {incr band} {
  set centre [expr {($band + 0.5) * $band_pitch}]
  set y1 [expr {$centre - $band_height / 2.0}]
  set y2 [expr {$centre + $band_height / 2.0}]
  odb::dbObstruction_create $block $m6 0 [dbu $y1] [dbu $bank_width] [dbu $y2]
  puts [format "M6 band %d: %.2f to %.2f um" $band $y1 $y2]
}

# Set the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the signal pins on the spine edge
source [file join $flow_dir pins.tcl]

save_stage 1_floorplan

# Bank power grid

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: M1 and M2 rails, M5 straps, M6 straps as the bank's supply pins
# Each pair of M6 strap groups is centred in a gap between two reserved bands, VSS below
# the centre and VDD above, so the straps never enter a band. M6 is at most 0.64 um wide,
# so each net's half of the pair is a group of narrow straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
for {set strap 0} {$strap < $m6_straps_per_net} {incr strap} {
  set centre [expr {$m6_pair_half - $m6_strap_width / 2.0 - $strap * $m6_strap_pitch}]
  add_pdn_stripe -grid core -layer M6 -nets VSS -width $m6_strap_width -pitch $band_pitch \
    -offset [expr {$band_pitch - $centre}] -number_of_straps [expr {$band_count - 1}]
  add_pdn_stripe -grid core -layer M6 -nets VDD -width $m6_strap_width -pitch $band_pitch \
    -offset [expr {$band_pitch + $centre}] -number_of_straps [expr {$band_count - 1}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the macros' M4 rails to the M5 straps over them
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY MX R180} \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y] -default
add_pdn_connect -grid macros -layers {M4 M5}

# Feed the rail ends beside the macros, which run on past the last strap
pdngen -feed_rail_ends

# Make each M6 strap a whole supply pin
# The grid marks only the straps' ends at the die edge as pins; the top feeds the straps
# anywhere along them from its M7 stubs, so the pins are the straps themselves.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer $top_routing_layer]
foreach name {VDD VSS} {
  set port [$block findBTerm $name]
  foreach pin [$port getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $m6 && [$box getDX] > [$box getDY]} {
        set pin [odb::dbBPin_create $port]
        odb::dbBox_create $pin $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
  puts "$name has [llength [$port getBPins]] M6 pins"
}

# Fail on a supply pin that the grid leaves open
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power

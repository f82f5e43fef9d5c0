# Top power grid

source [file join [file dirname [info script]] common.tcl]
load_stage 1_floorplan

# Connect every supply pin, the banks' M6 pins included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the spine, where the rows are
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set spine_bottom 1e9
set spine_top 0
foreach row [$block getRows] {
  set spine_bottom [expr {min($spine_bottom, [um [[$row getBBox] yMin]])}]
  set spine_top [expr {max($spine_top, [um [[$row getBBox] yMax]])}]
}

# Build the spine's cell grid: M1 and M2 rails, M5 straps, M6 straps in the spine only
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
set m6_pair [expr {2 * $m6_strap_width + $m6_strap_spacing}]
set m6_count [expr {int(($spine_top - $spine_bottom - $m6_pair) / $m6_strap_pitch) + 1}]
set m6_offset [expr {($spine_bottom + $spine_top) / 2.0 - $core_y - ($m6_count - 1) * $m6_strap_pitch / 2.0 - $m6_pair / 2.0}]
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_offset -number_of_straps $m6_count

# Add the M7 stubs across the whole core, over the banks too, and the M8 and M9 mesh
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -spacing [expr {$m8_strap_pitch / 2.0 - $m8_strap_width}] \
  -pitch $m8_strap_pitch -offset [expr {$m8_strap_pitch / 4.0}]

# Put a VDD strap a quarter pitch east of every VDD bump column and a VSS strap a quarter
# pitch east of every VSS column, so that each 16 um pad lies over one strap of its own net
set die_centre_x [expr {[um [[$block getDieArea] xMax]] / 2.0}]
set vdd_column [expr {$die_centre_x - floor($die_centre_x / $bump_pitch) * $bump_pitch}]
set m9_offset [expr {fmod($vdd_column + $m9_strap_pitch / 4.0 - $core_x + 10 * $m9_strap_pitch, $m9_strap_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -spacing [expr {$m9_strap_pitch / 2.0 - $m9_strap_width}] \
  -pitch $m9_strap_pitch -offset $m9_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $via_cut_pitch_m7
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch $via_cut_pitch_m8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $via_cut_pitch_m9

# Join the M7 stubs to each bank's M6 supply pins
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master -orient {R0 MX}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch $via_cut_pitch_m7

pdngen

# Fail on a supply pin that the grid leaves open
check_supplies

# Fail on a port pin that touches an M7 strap
set m7 [[ord::get_db_tech] findLayer M7]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m7} {
        lappend straps [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set clearance [dbu 0.032]
set touching {}
foreach port [$block getBTerms] {
  foreach bpin [$port getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7} {
        continue
      }
      foreach strap $straps {
        lassign $strap x1 x2
        if {[$box xMin] < $x2 + $clearance && [$box xMax] > $x1 - $clearance} {
          lappend touching [$port getName]
        }
      }
    }
  }
}
if {[llength $touching] > 0} {
  error "[llength $touching] port pins touch an M7 strap: [lrange $touching 0 9]"
}
puts "no port pin touches the [llength $straps] M7 straps"

save_stage 2_power

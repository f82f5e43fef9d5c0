# Estimated parasitics of a placed level

set level $::env(FLAT_LEVEL)
set stage $::env(FLAT_STAGE)
set spef_file $::env(FLAT_SPEF)

# Load the level's placed database with its own flow's setup
if {$level eq "l2_bank"} {
  source [file join [file dirname [info script]] .. flow bank common.tcl]
} else {
  source [file join [file dirname [info script]] .. flow top common.tcl]
}
load_stage $stage

# Hold the top's port nets to their layers, as its placement estimate does
if {$level eq "purlin_l2"} {
  route_port_nets
}

estimate_parasitics -placement -spef_file $spef_file
puts "wrote estimated parasitics of $level $stage to $spef_file"

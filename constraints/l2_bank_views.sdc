# l2_bank timing views

# Leave the ports undriven: a driving cell on clk would enter every arc of the views
set period 889
set test_value 0
set port_driver ""
source [file join [file dirname [info script]] l2_bank.sdc]

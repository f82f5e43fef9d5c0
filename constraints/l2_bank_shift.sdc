# l2_bank scan shift mode

set period 10000
set test_value 1
set port_driver BUFx4_ASAP7_75t_R
source [file join [file dirname [info script]] l2_bank.sdc]

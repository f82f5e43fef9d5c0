# l2_bank functional mode

set period 889
set test_value 0
set port_driver BUFx4_ASAP7_75t_R
source [file join [file dirname [info script]] l2_bank.sdc]

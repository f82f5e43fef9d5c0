# purlin_l2 scan shift mode

set period 10000
set test_value 1
source [file join [file dirname [info script]] purlin_l2.sdc]

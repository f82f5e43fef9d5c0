# purlin_l2 functional mode

set period 889
set test_value 0
source [file join [file dirname [info script]] purlin_l2.sdc]

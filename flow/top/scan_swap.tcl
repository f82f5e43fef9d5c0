# Top scan flop swap

source [file join [file dirname [info script]] common.tcl]
load_stage 2_power

set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "no port $scan_enable_port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# Swap every plain flop of the top for its scan twin
# A scan twin has two more pins, so each flop is rebuilt under its own name with D, CLK and QN
# on the same nets. The reset synchronizer's flops stay plain and in no chain.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]
      || [string match $sync_pattern [$inst getName]]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $enable_net
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# Fail on a flop left without a scan twin, but for the synchronizer's
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name] && ![string match $sync_pattern [$inst getName]]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain] > 0} {
  error "[llength $plain] flops have no scan twin: [lrange $plain 0 19]"
}

global_connect
check_supplies
save_stage 3_scan

# Bank abstract and placed timing view of one corner

source [file join [file dirname [info script]] common.tcl]
read_libraries
read_db $result_dir/6_detail.odb

set view_dir $result_dir/abstract
file mkdir $view_dir
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Time from the view constraints, which leave the ports undriven
read_constraints
estimate_parasitics -placement
set view_name l2_bank_[string tolower $corner]
write_timing_model -library_name $view_name -cell_name $design $view_dir/$view_name.lib

# Obstruct the bank's layers for the top, but for the reserved M6 bands and the pin row
# The band obstructions keep the bank's own router out; the abstract must show the opposite.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
set width [dbu $bank_width]
set pin_row [dbu [expr {$bank_height - 2 * $pin_length}]]
foreach name {M1 M2 M3 M4 M5} {
  set top [expr {$name in {M3 M5} ? $pin_row : [dbu $bank_height]}]
  odb::dbObstruction_create $block [$tech findLayer $name] 0 0 $width $top
}
set m6 [$tech findLayer $reserved_layer]
set bottom 0
for {set band 0} {$band <= $band_count} {incr band} {
  set top [expr {$band < $band_count ? ($band + 0.5) * $band_pitch - $band_height / 2.0 : $bank_height}]
  odb::dbObstruction_create $block $m6 0 [dbu $bottom] $width [dbu $top]
  set bottom [expr {$top + $band_height}]
}
write_abstract_lef $view_dir/l2_bank.lef
puts "wrote $view_dir/l2_bank.lef and $view_dir/$view_name.lib"

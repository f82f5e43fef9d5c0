# Bank abstract and placed timing view

source [file join [file dirname [info script]] common.tcl]
read_libraries
read_db $result_dir/6_detail.odb

set view_dir $result_dir/abstract
file mkdir $view_dir
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Time without the driving cells of the synthesis constraints
# A driving cell on the clock port would be counted into every arc of the view.
set source [open $sdc_file]
set view_sdc $view_dir/l2_bank_view.sdc
set sink [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sink $line
  }
}
close $source
close $sink
set sdc_file $view_sdc
read_constraints
estimate_parasitics -placement
write_timing_model -library_name l2_bank_ss -cell_name $design $view_dir/l2_bank_ss.lib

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
puts "wrote $view_dir/l2_bank.lef and $view_dir/l2_bank_ss.lib"

# Top timing view of one corner

source [file join [file dirname [info script]] common.tcl]

# Read the technology, this corner's cells and the bank's abstract and view of the same corner
# Each library's release is named, as the flow's own timing reads them, since the fast corner
# also ships a later release of the RVT simple cells.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $bank_lef
foreach vt {RVT LVT SLVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release.lib.gz
  }
  read_liberty $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $bank_lib
read_db $result_dir/6_final.odb

# Time the routed top on its extracted parasitics
# The constraints come after the parasitics, so that the budgets count from the mean clock
# arrival of the extracted layout, as at sign-off.
read_spef $result_dir/6_final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# Write the view into a folder of its own, then move it into place whole
set view_dir $result_dir/abstract
set staging_dir $result_dir/abstract_[string tolower $corner]
file mkdir $view_dir $staging_dir
set view_name ${design}_[string tolower $corner]
write_timing_model -library_name $view_name -cell_name $design $staging_dir/$view_name.lib
file rename -force $staging_dir/$view_name.lib $view_dir/$view_name.lib
file delete -force $staging_dir
puts "wrote $view_dir/$view_name.lib"

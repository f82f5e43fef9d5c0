# purlin_l2 synthesis

lassign $argv out sdc
set sources [split [string trim $env(SYNTH_SOURCES)]]
file mkdir $out

# Read the slow corner
read_liberty {*}$env(SYNTH_LIBS)
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# Keep every register as written, storing its true value
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# Read the top with the bank partition as a black box; until the bank's timing views
# exist, its outputs count from 0.4 of the period and its inputs are due at 0.6
read_rtl -top purlin_l2 -blackbox l2_bank {*}$sources
link_design

# Keep every instantiated clock gate, also one that is always enabled
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $sdc

# Count port budgets from the registers' clock edge, as sign-off counts them from the mean
# clock arrival; with an ideal clock the synthesis estimate would shift them by the tree's depth
set_propagated_clock [all_clocks]
synthesize -stages $out/stages

report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
write_netlist $out/purlin_l2.v

# l2_bank synthesis

lassign $argv out sdc
set parameters [lrange $argv 2 end]
set sources [split [string trim $env(SYNTH_SOURCES)]]
file mkdir $out

# Read the slow corner, cells first, then the SRAM macros
read_liberty {*}$env(SYNTH_LIBS) {*}$env(SYNTH_MACRO_LIBS)
set_dont_use $env(SYNTH_DONT_USE)
set_thread_count $env(SYNTH_THREADS)

# Keep every register as written, storing its true value, for the equivalence checker
# and the sign-off's RTL check; this costs some area over a free register policy
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# Read the bank, with the sizing parameters of a trial if given
set options {}
foreach parameter $parameters {
    lappend options -parameter $parameter
}
read_rtl -top l2_bank {*}$options {*}$sources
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
write_netlist $out/l2_bank.v

# l2_bank constraints (ps, fF)

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAM macros by 10% each way, since their Liberty is typical-only
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# Hold scan enable and test mode at this mode's value, 0 in functional mode and 1 in scan shift
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# Drivers and loads at the bank's pins
if {$port_driver ne ""} {
    set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Budgets count from the mean clock arrival at the bank's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set arrive [expr {0.6 * $period}]
set leave [expr {0.7 * $period}]

# Functional inputs come from the top's registers, whose clock-to-output at the fast corner is
# at least 32 ps; 20 ps of it is the earliest arrival, the rest is left to clock skew between
# the levels. Scan inputs come straight from the top's ports and may change at the edge.
set earliest 20

proc bank_inputs {patterns earliest} {
    upvar outside outside arrive arrive
    set ports [get_ports -filter "direction == input" $patterns]
    set_input_delay {*}$outside -max $arrive $ports
    set_input_delay {*}$outside -min $earliest $ports
}

proc bank_outputs {patterns} {
    upvar outside outside leave leave
    set ports [get_ports -filter "direction == output" $patterns]
    set_output_delay {*}$outside -max $leave $ports
    set_output_delay {*}$outside -min 0 $ports
}

# Core requests, responses, invalidations and probe results
bank_inputs {req_* rsp_credit inv_credit} $earliest
bank_outputs {req_credit rsp_* inv_valid inv_line probe_*}

# Fills, snoops and flits toward the mesh port
bank_inputs {fill_* snp_* tx_gnt} $earliest
bank_outputs {fill_credit snp_credit tx_*}

# Configuration and error events
bank_inputs {cfg_*} $earliest
bank_outputs {err_*}

# Reset from the top's per-bank register, synchronous here, and the ready flag
bank_inputs {rst_n} $earliest
bank_outputs {ready}

# Scan chains
bank_inputs {scan_in} 0
bank_outputs {scan_out}

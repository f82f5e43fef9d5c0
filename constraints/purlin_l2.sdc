# purlin_l2 constraints (ps, fF)

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Hold scan enable and test mode at this mode's value, 0 in functional mode and 1 in scan shift
set_case_analysis $test_value [get_ports scan_en]
set_case_analysis $test_value [get_ports test_mode]

# Drivers and loads: neighbours drive with a BUFx4, the core port loads 4 fF, the mesh port 10 fF
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports -filter "direction == output" {core_* scan_out*}]
set_load 10 [get_ports -filter "direction == output" {mesh_*}]

# Budgets count from the mean clock arrival at the top's registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Core port, adjacent to the core
set inputs [get_ports -filter "direction == input" {core_*}]
set_input_delay {*}$outside -max 315 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports -filter "direction == output" {core_*}]
set_output_delay {*}$outside -max 315 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Mesh port, across the tile channel
set inputs [get_ports -filter "direction == input" {mesh_*}]
set_input_delay {*}$outside -max 445 $inputs
set_input_delay {*}$outside -min 0 $inputs
set outputs [get_ports -filter "direction == output" {mesh_*}]
set_output_delay {*}$outside -max 445 $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan chains, a fifth of the period each way at the west and east edges
set_input_delay {*}$outside -max [expr {0.2 * $period}] [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max [expr {0.2 * $period}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# rst_n is asynchronous, so it has no budget against clk. In functional mode its only endpoint is
# the D input of the synchronizer's first flop (u_reset.u_sync.first_stage), and every other
# register takes reset from the synchronizer's clocked output; the test-mode bypass is an AND
# with test_mode, which the case analysis holds at 0. In scan shift the bypass also takes it to
# the port registers and to the top_rst_n and bank_rst_n registers, where the tester holds it
# steady. Bound these paths to one period, and leave out the hold check, which the synchronizer
# and the steady test reset make moot. The input delay of 0 at the ideal clock gives the timer
# an arrival to bound, as the first flop's D has no other path; it is not taken from the mean
# clock arrival, which would add the tree's latency that the maximum delay leaves out.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency $period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

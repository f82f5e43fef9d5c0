# Top flow settings

# Design
set design purlin_l2
set bank_master l2_bank
set clock_port clk
set reset_port rst_n
set site asap7sc7p5t

# Floorplan (um)
# Banks stand on a 1.728 um grid in x, where every vertical track from M1 to M7 repeats.
# South copies (R0) sit on a multiple of 8.64 um in y; north copies (MX) on 4.32 plus a
# multiple of 8.64, which puts their mirrored M6 tracks and rows back on the top's grid.
set bank_step_x 1.728
set south_step_y 8.64
set north_offset_y 4.32
set edge_margin 8.64
set south_margin 8.64
set north_margin 8.64
set spine_height 73.44
set channel_width 10.368
set channel_limit 12.0
set bank_row_halo 1.08

# Reserved M6 over a bank: seven bands at the bank's band pitch, centred on it
set band_pitch 25.92
set band_height 8.64
set band_count 7
set reserved_layer M6

# Pins (um)
set port_layer M7
set port_pin_size {0.032 0.512}
set port_pin_pitch 0.256
set side_layer M4
set side_pin_size {0.512 0.024}
set side_pin_pitch 0.96

# Routing
set signal_layers M2-M7
set clock_layers M4-M7
set port_layers M6-M7
set port_nets {core_* mesh_*}
set port_input_rule port_input_wide
set trial_route_seconds 2400
set route_seconds 3600
set routed_repair_rounds 0
set routed_repair_seconds 420
set routed_setup_margin 5
set routed_hold_margin 5
set fill_masters {}
foreach flavour {R L SL} {
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Power grid (um)
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set m6_strap_width 0.544
set m6_strap_spacing 0.544
set m6_strap_pitch 10.8
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.7
# M8 and M9 straps are as wide as the rules allow (2 um) and 1.125 um apart, so each net
# covers a third of both layers; at a 10 and 25 um pitch the top's drop to the banks was 1.9%
# with each bank's current spread over its pins, and 0.6% at this pitch
set m8_strap_width 2.0
set m8_strap_pitch 6.25
set m9_strap_width 2.0
set m9_strap_pitch 6.25
set via_cut_pitch_m7 {0.078 0.078}
# The crossings of M7 and M8 and of M8 and M9 take arrays at wide cut pitches: the
# densest pitches put 182 and 306 cuts in each (2.2 and 6.4 million cuts over the die),
# which the deck checks one by one; at these pitches an array holds 14 and 16 cuts, a
# seventeenth of the count (run record "Top power grid and static drop", section "Fewer cuts")
set via_cut_pitch_m8 {0.312 0.312}
set via_cut_pitch_m9 {0.5 0.5}

# Bumps (um): VDD and VSS grids of the same pitch, offset by half a pitch in x and y
set bump_pitch 50.0
set bump_pad 16.0

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chains 4
set scan_first_chain 32
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band 5.4
set sync_pattern {u_reset.u_sync.*}
set scan_enable_fanout 24

# Timing
# Buffers for slew, load and fanout are never SLVT; the setup repair's SLVT cells with slack
# to spare go back to LVT, so that the level stays under its share of SLVT.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICGx*DC*}
set slvt_cells {*_ASAP7_75t_SL}
set slvt_share_target 25.0
set slvt_slack_margin 30.0
set setup_margin 10.0
set max_fanout 24

# Clock tree
set clock_estimate_layer M5
set clock_max_skew 60
set clock_root_buffer BUFx24_ASAP7_75t_R
set bank_trunk_buffer BUFx24_ASAP7_75t_R
set bank_column_buffer BUFx16f_ASAP7_75t_R
set bank_repeater_distance 115
set bank_branch_layers M6-M7
set clock_delay_buffer BUFx12f_ASAP7_75t_R
set clock_balance_steps 30
set clock_balance_tolerance 15
set hold_margin 5
# The delay cells carry hold padding in a quarter of the buffers' count; the platform's
# fractional sizes are barred for everything else
set hold_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set hold_buffer_percent 6
set route_hold_buffer_percent 2

# Bank port budgets: inputs due by this share of the period
set bank_input_share 0.6

# Placement
# At a target density of 0.55 the placer packed the spine's middle so tightly that global
# routing overflowed 6% of the die (peak 151%, 110,047 tracks over 115%) and detailed routing
# did not converge; at 0.45 the same netlist read 23,814 tracks over 115%, and setup after
# the global-route repair -43 ps in place of -170 ps
set place_density 0.45
set place_pad_left 1
set place_pad_right 1

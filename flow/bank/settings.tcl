# Bank flow settings

# Design
set design l2_bank
set clock_port clk

# Floorplan
# The height is seven M6 band pitches; the width is a multiple of 1.728 um so that every copy,
# mirrored or not, lands on the top's rows and M3 to M7 tracks.
set band_pitch 25.92
set band_height 8.64
set band_count 7
set bank_height [expr {$band_count * $band_pitch}]
set width_step 1.728
set width_steps 127
set bank_width [expr {$width_steps * $width_step}]
set core_top_margin 1.08
set target_utilization 54.0
set utilization_tolerance 1.5
set site asap7sc7p5t
set macro_grid_y 2.16

# Macro masters by role
set tag_master fakeram7_64x256
set data_master fakeram_256x128
set check_master fakeram7_256x32

# Macro arrangement (um)
# The side channel, between data pairs 0 and 1, takes this share of the free width of
# a half; the rest goes to the wider channel of data pair 1, which has two data macros' pins.
set side_channel_share 0.4
# The lookup channel between the tag macros takes both macros' 520 pin rows; at 17.92 um a
# trial global route found its mouth the tightest spot of the bank.
set tag_channel 25.92
set macro_stack_gap 2.16
set tag_top_margin 4.32

# Keep-outs (um)
set macro_halo_x 1.08
set macro_halo_y 0.54
set hold_strip_width 3.24
set hold_strip_fill 10
set sliver_width 12.0
set hold_buffers_per_input 2
set hold_buffer_master BUFx2_ASAP7_75t_R

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Pins
set pin_slot_pitch 0.432
set pin_length 0.48

# Routing
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6
set reserved_layer M6

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap_width 0.216
set m5_strap_spacing 0.072
# With the kit's resistances and default switching activity, a static analysis of the placed
# bank dropped 3.4% with straps of 0.12 um at 2.7 um, 2.2% with 0.216 um at 2.7 um and 1.7%
# with 0.216 um at 1.35 um; the last left the lookup channel unroutable, as did 0.312 um.
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
# M6 supply straps: each net's half of a pair holds two straps of 0.544 um (M6 is at most
# 0.64 um wide) at the outer edge of the pair, which spans 2.304 um each side of its centre.
# A third strap nearer the centre took the M6 tracks that cross the lookup channel there.
set m6_pair_half 2.304
set m6_strap_width 0.544
set m6_strap_pitch 0.704
set m6_straps_per_net 2

# Scan
set scan_chains 4
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band 5.4
set sync_pattern {*sync*}
set scan_enable_fanout 24
# At 200 ps one routed scan enable pin reached 323 ps against the limit of 320.
set scan_enable_slew 150

# Timing
# Flops stay RVT for their hold margin at the fast corner.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDFL* ICGx*DC* SDFH*_ASAP7_75t_L SDFH*_ASAP7_75t_SL}

# Repair
set port_buffer_master BUFx2_ASAP7_75t_R
set slvt_share_target 25.0
set vt_swap_margin 10

# Clock tree
set timing_corners {SS FF}
set clock_rc_layer M5
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set macro_clock_pin clk
# A skew bound of 0 asks for no skew on purpose, so that later repairs keep the tree.
set clock_max_skew 0
set macro_clock_buffer BUFx12_ASAP7_75t_R
# The placement estimate reads the macro clocks about 10 ps later than the routed bank does,
# so an aim of 15 ps there gives about 25 ps on the routed bank.
set macro_clock_lead 15
set macro_clock_tolerance 8
set macro_buffer_delay 40
set clock_wire_delay 0.3
set macro_clock_tries 10
set macro_tap_reach 40
# BUFx4 gives the 25 fF clock pin too slow an edge for the clock slew limit.
set macro_clock_buffers {BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set hold_margin 10

# Routing
set routing_adjustment 0.3
# Sign-off's extraction read setup about 8 ps worse than the flow's on the routed bank, and flat
# timing reads hold inside a bank a few ps worse than the bank alone.
set route_setup_margin 10
set routed_setup_margin 8
set routed_hold_margin 6
set fill_masters {}
foreach flavour {R L SL} {
  foreach master {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_masters ${master}_ASAP7_75t_$flavour
  }
}

# Placement
set place_density 0.62
set place_pad_left 1
set place_pad_right 1
set max_fanout 24

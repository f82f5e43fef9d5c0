# Router hooks of the top's flow

# Leave out the router's cures of nets over and into hardened blocks against switching
# neighbours: no sign-off limit asks for them, and at this top they took some 19,000 buffers
# and crowded the spine past what detailed routing could close
proc hook_quiet_blocks {} {
  set_signoff_parts -noise_cures 0
}

# Hold nets to a range of layers
proc hook_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Repair setup and hold on extracted parasitics, routing again after each round, within
# a number of rounds and a time for all their detailed routes together
proc hook_repair_routed {setup_margin hold_margin rules bottom top rounds seconds} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -droute_time_limit $seconds]
}

# Mend the markers that detailed routing left, and tell how many remain
proc hook_finish_route {} {
  set left [finish_route]
  puts "router markers left after mending: $left"
}

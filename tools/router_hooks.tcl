# the router's own commands and options, behind procs that the flow scripts call

# extraction for timing
proc extract_for_timing {rules} {
  extract_parasitics -ext_model_file $rules -for_timing
}

# keep nets on a range of layers
proc route_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# the tree builder's slew bound
proc tree_slew_options {slew} {
  return [list -max_slew $slew]
}

# soft blockages over each fixed macro and its halo
proc block_halo_channels {} {
  block_macro_channels
}

# the timer's pin for a database pin
proc timing_pin_of {iterm} {
  return [sta::db_to_sta_pin $iterm]
}

# mend the markers that a detailed route leaves on a routed design; returns the count left
proc mend_route_markers {} {
  return [finish_route]
}

# the price of area in the timing repair: 1% of the period against this many % of cell area
proc repair_area_price {percent} {
  set_opt_config -area_per_period $percent
}

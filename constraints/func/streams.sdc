# the neighbours run their interface registers on the forwarded clocks, so the stream and path-loss
# budgets count from the edge of clk_west or clk_east at the block's pin

# west: host-side stream, on clk_west
set west_inputs [get_ports {up_rx_valid up_rx_sop up_rx_eop up_rx_data[*]}]
set west_outputs [get_ports {up_rx_credit up_rx_ready up_tx_valid up_tx_sop up_tx_eop up_tx_data[*]}]
set_input_delay -clock clk_west -max 333 $west_inputs
set_input_delay -clock clk_west -min 0 $west_inputs
set_output_delay -clock clk_west -max 333 $west_outputs
set_output_delay -clock clk_west -min 0 $west_outputs

# east: downstream stream, on clk_east
set east_inputs [get_ports {dn_rx_valid dn_rx_sop dn_rx_eop dn_rx_path[*] dn_rx_data[*]}]
set east_outputs [get_ports {dn_rx_credit dn_rx_ready dn_tx_valid dn_tx_sop dn_tx_eop dn_tx_path[*] dn_tx_data[*]}]
set_input_delay -clock clk_east -max 417 $east_inputs
set_input_delay -clock clk_east -min 0 $east_inputs
set_output_delay -clock clk_east -max 417 $east_outputs
set_output_delay -clock clk_east -min 0 $east_outputs

# north: path loss, from the router's registers on clk_east
set path_lost_inputs [get_ports {path_lost[*]}]
set_input_delay -clock clk_east -max 375 $path_lost_inputs
set_input_delay -clock clk_east -min 0 $path_lost_inputs

source /opt/signoff/sdc.tcl

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [get_ports {up_rx_credit up_rx_ready up_tx_valid up_tx_sop up_tx_eop up_tx_data[*] clk_west}]
set_load 8 [get_ports {dn_rx_credit dn_rx_ready dn_tx_valid dn_tx_sop dn_tx_eop dn_tx_path[*] dn_tx_data[*] clk_east}]
set_load 4 [get_ports {reg_ack reg_error reg_rdata[*] scan_out[*]}]

# budgets on clk count from its mean arrival at the registers
set block_clock [at_mean_arrival clk]

# west: host-side stream
set west_inputs [get_ports {up_rx_valid up_rx_sop up_rx_eop up_rx_data[*]}]
set west_outputs [get_ports {up_rx_credit up_rx_ready up_tx_valid up_tx_sop up_tx_eop up_tx_data[*]}]
set_input_delay {*}$block_clock -max 333 $west_inputs
set_input_delay {*}$block_clock -min 0 $west_inputs
set_output_delay {*}$block_clock -max 333 $west_outputs
set_output_delay {*}$block_clock -min 0 $west_outputs

# east: downstream stream
set east_inputs [get_ports {dn_rx_valid dn_rx_sop dn_rx_eop dn_rx_path[*] dn_rx_data[*]}]
set east_outputs [get_ports {dn_rx_credit dn_rx_ready dn_tx_valid dn_tx_sop dn_tx_eop dn_tx_path[*] dn_tx_data[*]}]
set_input_delay {*}$block_clock -max 417 $east_inputs
set_input_delay {*}$block_clock -min 0 $east_inputs
set_output_delay {*}$block_clock -max 417 $east_outputs
set_output_delay {*}$block_clock -min 0 $east_outputs

# north: path loss
set path_lost_inputs [get_ports {path_lost[*]}]
set_input_delay {*}$block_clock -max 375 $path_lost_inputs
set_input_delay {*}$block_clock -min 0 $path_lost_inputs

# north: register port on clk_reg
set register_clock [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_error reg_rdata[*]}]
set_input_delay {*}$register_clock -max 2250 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2250 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs


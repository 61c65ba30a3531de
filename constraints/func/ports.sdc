source /opt/signoff/sdc.tcl

# neighbours' drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [get_ports {up_rx_credit up_rx_ready up_tx_valid up_tx_sop up_tx_eop up_tx_data[*] clk_west}]
set_load 8 [get_ports {dn_rx_credit dn_rx_ready dn_tx_valid dn_tx_sop dn_tx_eop dn_tx_path[*] dn_tx_data[*] clk_east}]
set_load 4 [get_ports {reg_ack reg_error reg_rdata[*] scan_out[*]}]

# north: register port on clk_reg
set register_clock [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_error reg_rdata[*]}]
set_input_delay {*}$register_clock -max 2250 $register_inputs
set_input_delay {*}$register_clock -min 0 $register_inputs
set_output_delay {*}$register_clock -max 2250 $register_outputs
set_output_delay {*}$register_clock -min 0 $register_outputs


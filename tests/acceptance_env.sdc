# the neighbours' drivers and loads, as the block's own port constraints take them
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [get_ports {up_rx_credit up_rx_ready up_tx_valid up_tx_sop up_tx_eop up_tx_data[*] clk_west}]
set_load 8 [get_ports {dn_rx_credit dn_rx_ready dn_tx_valid dn_tx_sop dn_tx_eop dn_tx_path[*] dn_tx_data[*] clk_east}]
set_load 4 [get_ports {reg_ack reg_error reg_rdata[*] scan_out[*]}]

source /opt/signoff/sdc.tcl

# tester drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 4 [get_ports {up_rx_credit up_rx_ready up_tx_valid up_tx_sop up_tx_eop up_tx_data[*] clk_west}]
set_load 8 [get_ports {dn_rx_credit dn_rx_ready dn_tx_valid dn_tx_sop dn_tx_eop dn_tx_path[*] dn_tx_data[*] clk_east}]
set_load 4 [get_ports {reg_ack reg_error reg_rdata[*] scan_out[*]}]

# the tester drives and samples every pin on clk_scan, 2 ns from its mean arrival
set tester_clock [at_mean_arrival clk_scan]

# north: scan chains
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$tester_clock -max 2000 $scan_inputs
set_input_delay {*}$tester_clock -min 0 $scan_inputs
set_output_delay {*}$tester_clock -max 2000 $scan_outputs
set_output_delay {*}$tester_clock -min 0 $scan_outputs

# functional pins, west, east and north
set pin_inputs [get_ports {up_rx_valid up_rx_sop up_rx_eop up_rx_data[*] dn_rx_valid dn_rx_sop dn_rx_eop dn_rx_path[*] dn_rx_data[*] path_lost[*] reg_req reg_write reg_addr[*] reg_wdata[*]}]
set pin_outputs [get_ports {up_rx_credit up_rx_ready up_tx_valid up_tx_sop up_tx_eop up_tx_data[*] dn_rx_credit dn_rx_ready dn_tx_valid dn_tx_sop dn_tx_eop dn_tx_path[*] dn_tx_data[*] reg_ack reg_error reg_rdata[*]}]
set_input_delay {*}$tester_clock -max 2000 $pin_inputs
set_input_delay {*}$tester_clock -min 0 $pin_inputs
set_output_delay {*}$tester_clock -max 2000 $pin_outputs
set_output_delay {*}$tester_clock -min 0 $pin_outputs

# resets
# the tester holds rst_n and rst_reg_n high while the chains shift. they reach the flops through the
# test-mode reset muxes and are bounded like asynchronous inputs, with no hold check.
set_max_delay -ignore_clock_latency 5000 -from [get_ports {rst_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_n rst_reg_n}]

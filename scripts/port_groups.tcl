# port groups whose worst slack the block and its timing view are compared by
set port_groups {
  west_in {up_rx_valid up_rx_sop up_rx_eop up_rx_data[*]}
  west_out {up_rx_credit up_rx_ready up_tx_valid up_tx_sop up_tx_eop up_tx_data[*]}
  east_in {dn_rx_valid dn_rx_sop dn_rx_eop dn_rx_path[*] dn_rx_data[*]}
  east_out {dn_rx_credit dn_rx_ready dn_tx_valid dn_tx_sop dn_tx_eop dn_tx_path[*] dn_tx_data[*]}
  path_lost_in {path_lost[*]}
  register_in {reg_req reg_write reg_addr[*] reg_wdata[*]}
  register_out {reg_ack reg_error reg_rdata[*]}
}

# shift mode adds the scan chains' pins, which the tester times with the others
set shift_port_groups {
  scan_in {scan_in[*]}
  scan_out {scan_out[*]}
}

# scan outputs
# the chains end on block-clock registers and their outputs carry nothing in functional operation,
# so the scan outputs are timed in shift mode only
set_output_delay -clock clk 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

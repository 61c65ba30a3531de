# scan outputs
# the chains end on block-clock registers and their outputs carry nothing in functional operation,
# so the scan outputs are timed in shift mode only
set_output_delay -clock clk 0 [get_ports {scan_out[*]}]
set_false_path -to [get_ports {scan_out[*]}]

# scan inputs
# in functional operation the scan inputs reach only the scan-data pins of the chains' first registers, which
# scan_en leaves unselected; a chain may start in any clock domain, so each input is bounded like an
# asynchronous one, to one reference period with no hold check, and timed for real in shift mode
set_input_delay -clock clk 0 [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 10000 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]

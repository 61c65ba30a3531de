# the layout flow times both modes in one session. test_mode and scan_en stay free, so that the scan
# paths get hold repair too, and each mode's own constraints hold them by case analysis.
set constraints [file dirname [file normalize [info script]]]

source $constraints/func/clocks.sdc

# clk_scan: tester shift clock through the test-clock muxes
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 25 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk_scan]
}

# each test-clock mux passes either the functional clocks or clk_scan, never both
set_clock_groups -physically_exclusive -group [get_clocks {clk clk_west clk_east clk_reg clk_ref}] -group [get_clocks clk_scan]

# test_mode selects the test-clock muxes and is a strap, set before the clocks start and held for a
# whole test or for functional operation, so the gating checks that its select pins infer are false
set_false_path -from [get_ports test_mode] -to [get_pins -of_objects [get_cells {u_clock_reset.*_mux.u_mux}] -filter "direction==input"]

source $constraints/func/ports.sdc

# streams and path loss
# sign-off times these from the forwarded clocks at their pins, one corner at a time. in this session,
# which holds both corners, a generated clock's latency takes the fast corner's early edge and the
# slow corner's late one, so the budgets count here from the registers' mean arrival instead, which
# the clock tree balances the forwarded clocks to. each budget is 15 ps tighter on both sides to
# cover what that balance leaves.
set block_clock [at_mean_arrival clk]
set west_inputs [get_ports {up_rx_valid up_rx_sop up_rx_eop up_rx_data[*]}]
set west_outputs [get_ports {up_rx_credit up_rx_ready up_tx_valid up_tx_sop up_tx_eop up_tx_data[*]}]
set_input_delay {*}$block_clock -max 348 $west_inputs
set_input_delay {*}$block_clock -min -15 $west_inputs
set_output_delay {*}$block_clock -max 348 $west_outputs
set_output_delay {*}$block_clock -min -15 $west_outputs

set east_inputs [get_ports {dn_rx_valid dn_rx_sop dn_rx_eop dn_rx_path[*] dn_rx_data[*]}]
set east_outputs [get_ports {dn_rx_credit dn_rx_ready dn_tx_valid dn_tx_sop dn_tx_eop dn_tx_path[*] dn_tx_data[*]}]
set_input_delay {*}$block_clock -max 432 $east_inputs
set_input_delay {*}$block_clock -min -15 $east_inputs
set_output_delay {*}$block_clock -max 432 $east_outputs
set_output_delay {*}$block_clock -min -15 $east_outputs

set_input_delay {*}$block_clock -max 390 [get_ports {path_lost[*]}]
set_input_delay {*}$block_clock -min -15 [get_ports {path_lost[*]}]

source $constraints/func/crossings.sdc

# north: scan and straps on the tester clock
set tester_clock [at_mean_arrival clk_scan]
set tester_inputs [get_ports {scan_in[*] scan_en test_mode}]
set tester_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$tester_clock -max 2000 $tester_inputs
set_input_delay {*}$tester_clock -min 0 $tester_inputs
set_output_delay {*}$tester_clock -max 2000 $tester_outputs
set_output_delay {*}$tester_clock -min 0 $tester_outputs

# functional pins on the tester clock, early side only, so that hold repair covers shift mode's port
# paths too. the late side is left to the functional budgets on the same pins.
set shift_inputs [get_ports {up_rx_valid up_rx_sop up_rx_eop up_rx_data[*] dn_rx_valid dn_rx_sop dn_rx_eop dn_rx_path[*] dn_rx_data[*] path_lost[*] reg_req reg_write reg_addr[*] reg_wdata[*]}]
set shift_outputs [get_ports {up_rx_credit up_rx_ready up_tx_valid up_tx_sop up_tx_eop up_tx_data[*] dn_rx_credit dn_rx_ready dn_tx_valid dn_tx_sop dn_tx_eop dn_tx_path[*] dn_tx_data[*] reg_ack reg_error reg_rdata[*]}]
set_input_delay {*}$tester_clock -min -add_delay 0 $shift_inputs
set_output_delay {*}$tester_clock -min -add_delay 0 $shift_outputs

source $constraints/derates.sdc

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
source $constraints/func/crossings.sdc

# north: scan and straps on the tester clock
set tester_clock [at_mean_arrival clk_scan]
set tester_inputs [get_ports {scan_in[*] scan_en test_mode}]
set tester_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$tester_clock -max 2000 $tester_inputs
set_input_delay {*}$tester_clock -min 0 $tester_inputs
set_output_delay {*}$tester_clock -max 2000 $tester_outputs
set_output_delay {*}$tester_clock -min 0 $tester_outputs

source $constraints/derates.sdc

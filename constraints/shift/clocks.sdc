# clk_scan: the tester's shift clock, through the test-clock muxes on clk, clk_reg and clk_ref
create_clock -name clk_scan -period 10000 [get_ports clk_scan]

# forwarded outputs carry clk_scan in shift mode
create_generated_clock -name clk_west -source [get_ports clk_scan] -divide_by 1 [get_ports clk_west]
create_generated_clock -name clk_east -source [get_ports clk_scan] -divide_by 1 [get_ports clk_east]

# jitter and margin
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

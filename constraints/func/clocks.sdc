# clk: block clock from the ring PLL
# created on the macro's output pin because its Liberty has no arc from the reference, and taken
# through the test-clock mux to the core
# its period in ps is 833.3 (1.2 GHz) unless VSE_CLK_PERIOD_PS sets a speed grade's, and every
# figure that derives from the period follows that one setting
set vse_clk_period [expr {[info exists ::env(VSE_CLK_PERIOD_PS)] ? $::env(VSE_CLK_PERIOD_PS) : 833.3}]
create_clock -name clk -period $vse_clk_period [get_pins u_pll/clk_out]

# forwarded clk for the neighbours' interface registers, west and east
create_generated_clock -name clk_west -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports clk_west]
create_generated_clock -name clk_east -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports clk_east]

# clk_reg: register port
create_clock -name clk_reg -period 5000 [get_ports clk_reg]

# clk_ref: PLL reference and frequency monitor gate
create_clock -name clk_ref -period 10000 [get_ports clk_ref]

# jitter and margin
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

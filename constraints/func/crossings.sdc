# clk_reg and clk
# register accesses cross both ways by a four-phase handshake whose words stay stable while the
# synchronized level crosses, and the PLL divider and enable are static settings. dropping the PLL
# enable also drops the streams' valid, ready and credit outputs without waiting for clk, while the
# forwarded clocks stop.
# each path is bounded to one period of the capturing clock, with no hold check.
set vse_clk_period [expr {[info exists ::env(VSE_CLK_PERIOD_PS)] ? $::env(VSE_CLK_PERIOD_PS) : 833.3}]
set_max_delay -ignore_clock_latency $vse_clk_period -from [get_clocks clk_reg] -to [get_clocks {clk clk_west clk_east}]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks {clk clk_west clk_east}]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]

# clk_ref to clk and clk_reg
# the monitor gate and the PLL lock reach two-flop synchronizers.
# each path is bounded to one period of the capturing clock, with no hold check.
set_max_delay -ignore_clock_latency $vse_clk_period -from [get_clocks clk_ref] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 5000 -from [get_clocks clk_ref] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_reg]

# resets
# the reset pins assert asynchronously and are released through reset synchronizers, so they have no
# input delay. the assertion must reach every register and gated output within one cycle of the
# fastest clock that the pin resets.
set_max_delay -ignore_clock_latency $vse_clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports rst_reg_n]
set_false_path -hold -from [get_ports rst_reg_n]

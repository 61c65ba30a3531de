# the 1.2 GHz releases' modes and forwarded clocks, which the 1.3 GHz grade sets for itself

# modes
[[mode]]
name = "func"
sdc = ["constraints/func/mode.sdc", "constraints/func/clocks.sdc", "constraints/func/ports.sdc", "constraints/func/streams.sdc", "constraints/func/scan.sdc", "constraints/func/crossings.sdc", "constraints/derates.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift/mode.sdc", "constraints/shift/clocks.sdc", "constraints/shift/ports.sdc", "constraints/derates.sdc"]

# forwarded clocks, the stream ports' references: the block clock at the port pins
[[timing.clock]]
name = ["clk_west", "clk_east"]
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

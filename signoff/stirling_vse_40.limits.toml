kind = "block"
kit = "asap7"
cells = 178400                 # ceiling at twice the planned 89,200 cells at 40 bridges

[limits]
ir_drop_pct = 2

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk_west", "clk_east"]  # forwarded block clock, the stream ports' reference at the pin
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "up_*"
modes = ["func"]
against = "pin"                # from the forwarded clock at its pin
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "dn_*"
modes = ["func"]
against = "pin"                # from the forwarded clock at its pin
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "path_lost*"
modes = ["func"]
against = "pin"                # from the forwarded clock at its pin
input_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[goal]]
figure = "bench_bridges"          # the derivative is built at the top of the accepted range
min = 40
max = 40

[[goal]]
figure = "bench_downstream_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_upstream_flits_per_cycle"
min = 1.0

[[goal]]
figure = "bench_max_downstream_latency_cycles"
max = 9

[[goal]]
figure = "bench_max_upstream_latency_cycles"
max = 9

[[goal]]
figure = "window_hold_over_bridges"
value = "bench_max_window_hold_cycles - bench_bridges"
max = 8

[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.ring_pll = 2.5

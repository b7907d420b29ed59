kind = "block"
kit = "asap7"
cells = 100000

[[timing.clock]]
name = "mod_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "bus_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "mod_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "bus_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.356]

[[timing.port]]
name = "mbus_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "mbus_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.2
macro_mw.fakeram_256x64 = 0.6

[routing]
top_layer = "M7"

[[goal]]
figure = "bench_throughput_mbps"
min = 2250

[[goal]]
figure = "bench_latency_cycles"
max = 13

[[goal]]
figure = "die_area_um2"
min = 22179
max = 22180

[[goal]]
figure = "die_width_um"
min = 208.49
max = 208.50

[[goal]]
figure = "die_height_um"
min = 106.37
max = 106.39

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 2 mW per macro at full rate at 800 MHz, scaled to one access a clock at 1 GHz
[power]
macro_mw.fakeregfile_128x64 = 2.5

# Speed grade for the 4.0 Gb/s channel: core clock 1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

# Neighbours' delays stay as at 800 MHz: the equalizer's outputs and the channel's wires do not speed up with the clock
[[timing.port]]
name = "det_*"
modes = ["func"]
input_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "tap_*"
modes = ["func"]
output_ns = [0.0, 0.625]
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 20

[[goal]]
figure = "bench_adapt_per_kcycle"
min = 1000

[[goal]]
figure = "adaptations_per_us"
value = "bench_adapt_per_kcycle / period_ns"
min = 1000

[[goal]]
figure = "bench_latency_cycles"
max = 21

[[goal]]
figure = "bench_rw_distance"
min = 13
max = 13

# Same outline as release 1.0, so that the grade drops into the same strip
[[goal]]
figure = "die_area_um2"
max = 24371

kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power.macro_mw]
fakeram7_128x64 = 1.5
fakeram_256x128 = 1.5
fakeram7_64x256 = 1.5
fakeram7_256x32 = 1.5

# functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8333
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# neighbor links, abutted slices
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# hit input
[[timing.port]]
name = "hit_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# trigger output
[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# register port, on clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained workload, six hits every 64 cycles at 1.2 GHz: 112.5 M hits/s
[[goal]]
figure = "bench_mhits_per_s"
min = 111.6

[[goal]]
figure = "bench_lanes"
min = 6
max = 6

[[goal]]
figure = "mhits_per_s_per_lane"
value = "bench_mhits_per_s / bench_lanes"
min = 18.6

# the six-lane outline, kept so that the chip keeps its slot: die 232.848 x 157.680 um
[[goal]]
figure = "die_area_um2"
min = 36714.7
max = 36716.2

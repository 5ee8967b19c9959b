# NLF real-time speed grade limits (P = 8 lanes), from the specification

kind = "block"
kit = "asap7"

# planned size ceiling, twice the estimate of 110,000 placed cells at P = 8
cells = 220000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM currents for the static drop
[power.macro_mw]
fakeram_256x64 = 2.0
fakeram_256x128 = 3.5

# functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# input stream, from the abutting reconstruction stage
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# output stream, to the reference writer across the decoder
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# register port on cfg_clk
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# every other port, and every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# throughput: about 392,000/P cycles a block, within the 12% real-time margin at P = 8
[[goal]]
figure = "lane_cycles_per_block"
value = "bench_block_cycles * bench_lanes"
max = 394960

# latency from idle: at most 392,000/P + 5,000 cycles
[[goal]]
figure = "latency_over_compute_cycles"
value = "bench_latency_cycles - 392000 / bench_lanes"
max = 5000

# the speed grade is built with eight pixel lanes
[[goal]]
figure = "bench_lanes"
min = 8
max = 8

# one instance filters 1080p50 luma in real time with 12% margin:
# 510 blocks a frame at 1.41 GHz, at least 56 frames a second
[[goal]]
figure = "frames_per_second_1080p"
value = "1410000000 / (bench_block_cycles * 510)"
min = 56

# outline fixed at the speed grade's first placement and RTL freeze: die 282.42 x 189.00 um,
# a 1.5:1 core of 280.26 x 186.84 um at 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 53378

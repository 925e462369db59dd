# Ardara-LZE 1.25 GHz grade limits: the narrow low-power grade's targets with core_clk at 1.25 GHz and a power goal
# of 170 mW
kind = "block"
kit = "asap7"
cells = 160000  # ceiling, twice the planned 80,000 placed instances

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 4.0

# Clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.800
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets
[[timing.port]]
name = ["raw_*", "tok_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Throughput
[[goal]]
figure = "bench_lane_chunk_cycles"
max = 74400

# Outline at the row's height of 192.780 um, so at most 282.7 um wide
[[goal]]
figure = "die_area_um2"
max = 54500

# Power on the workload run, at most 170 mW
[[goal]]
figure = "power_mw"
max = 170

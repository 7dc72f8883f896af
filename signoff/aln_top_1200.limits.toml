kind = "block"
kit = "asap7"
cells = 34000  # ceiling: twice the estimate of 17,000 cells of the top's own logic

# 2.3% of the 3% per rail; the tile takes 0.7% (1.2 GHz grade)
[limits]
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 2.83  # 2.5 mW at 1.06 GHz, scaled to 1.2 GHz
macro_mw.fakeram7_256x32 = 1.14  # 1.0 mW at 1.06 GHz, scaled to 1.2 GHz and rounded up

# Crossings and reset assertion are bounded to one core period
[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "img_*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "rect_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_clip_cycles"
max = 5160

[[goal]]
figure = "bench_lags_h"
min = 12
max = 16

[[goal]]
figure = "clip_cycles_margin"
value = "64 * (64 + bench_lags_h) + 40 - bench_clip_cycles"
min = 0

# Outline of release 1.0, kept: 525.312 x 226.8 um bounding box of the L
[[goal]]
figure = "die_area_um2"
min = 119140
max = 119142

# Throughput of the 1.2 GHz grade: at least 1.2 GHz / 5,160 cycles
[[goal]]
figure = "clip_rate_khz"
value = "1000000 / (period_ns * bench_clip_cycles)"
min = 232.5

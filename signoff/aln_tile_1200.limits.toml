kind = "block"
kit = "asap7"
cells = 30400  # ceiling: twice the corrected estimate of 15,200 cells at H = 16

# 0.7% of the 3% per rail; the top takes 2.3% (1.2 GHz grade)
[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline of release 1.0, kept: 93.528 x 47.520 um
[[goal]]
figure = "die_area_um2"
min = 4444
max = 4445

# angle_cfar: the specification's limits for the top level
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # twice the top's own estimate of 12,000 cells

[limits]
ir_drop_pct = 1.5              # the top's share of the 3% per rail; the engine holds the other 1.5%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Clocks: first match binds, so each entry names its modes
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142              # 140 MHz core clock
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 14.285             # 70 MHz fabric clock, asynchronous to clk
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.21]

# Port budgets in the functional mode, by interface
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 2.5]          # the upstream detector adjoins
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["gth_*"]
modes = ["func"]
input_ns = [0.0, 3.9]          # the spectrum memory sits across the die
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["tgt_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 5.7]          # of the 14.285 ns fabric period
output_ns = [0.0, 5.7]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Port budgets in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput of the sustained workload
[[goal]]
figure = "bench_cycles_per_cell"
max = 260

# Outline fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5610731                  # 1738.08 x 3228.12 um outline at RTL freeze, from 52% in the engines

# cfar_engine: the specification's limits for the engine partition
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the engine's estimate of 17,000 cells

[limits]
ir_drop_pct = 1.5              # the engine's share of the 3% per rail; the top holds the other 1.5%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks: first match binds, so each entry names its modes
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.142              # 140 MHz core clock
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.21]

# Outline fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 1004685                  # 1290.24 x 778.68 um outline at RTL freeze, from 52% utilization

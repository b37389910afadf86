include = "signoff/cfar_engine.limits.toml"
# cfar_engine, release 1.3 (clock power recovery): included beside the
# engine's limits (cfar_engine.limits.toml), whose every bar still holds.
# Engine power on its own testbench's workload: release 1.1 drew 24.41 mW,
# of which the clock tree about 9.1 mW; at least 40% of the tree's power is
# to be recovered, 24.41 - 0.4 x 9.1 = 20.77 mW.
[[goal]]
figure = "power_mw"
max = 20.8

include = "signoff/angle_cfar.limits.toml"
# angle_cfar, release 1.3 (clock power recovery): included beside the top's
# limits (angle_cfar.limits.toml), whose every bar still holds.
# Block power with the four engines at their own runs' power: release 1.1
# drew 118.34 mW, 4 x 24.41 mW in the engines and 20.68 mW in the top's own
# cells, of which its clock tree about 9.6 mW. With 40% of each tree's power
# recovered: 4 x 20.8 + (20.68 - 0.4 x 9.6) = 100.0 mW.
[[goal]]
figure = "power_mw"
max = 100.0

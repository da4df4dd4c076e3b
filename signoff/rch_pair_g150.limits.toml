kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[timing]

[[timing.clock]]
name = "sclk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cclk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "rclk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# the outline of release 1.1: 1,883.04 x 797.58 um, 52% utilization once routed
[[goal]]
figure = "die_area_um2"
min = 1501870
max = 1501880

kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[timing]

[[timing.clock]]
name = "sclk*"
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

[[timing.port]]
name = "s*_data*"
modes = ["func"]
input_ns = [3.4, 3.4]
against = "pin"

[[timing.port]]
name = "fmt_ready"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "fmt_*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "bench_words_per_kcycle"
min = 225

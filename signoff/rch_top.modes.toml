[[mode]]
name = "func"
sdc = ["constraints/rch_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rch_top.sdc"]
vars = { MODE = "shift" }

# scan ports, and the specification's port budgets held in shift as in func
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "s*_data*"
modes = ["shift"]
input_ns = [3.4, 3.4]

[[timing.port]]
name = "fmt_ready"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "fmt_*"
modes = ["shift"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "ring_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[mode]]
name = "func"
sdc = ["constraints/rch_pair.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rch_pair.sdc"]
vars = { MODE = "shift" }

# port budgets, against the mean clock arrival, chosen so that the top closes around the partition
[[timing.port]]
name = "smp_data*"
input_ns = [1.0, 3.6]

[[timing.port]]
name = "core_rst_n"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "core_clear"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "eb_ready*"
input_ns = [0.0, 4.5]

[[timing.port]]
name = "eb_*"
output_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_in*"
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_rst_n"
input_ns = [0.0, 16.0]

[[timing.port]]
name = "grp_id*"
input_ns = [0.0, 16.0]

[[timing.port]]
name = "ring_out*"
output_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

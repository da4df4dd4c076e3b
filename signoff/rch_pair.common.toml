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

# the kit's own views, which the flow reads too
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's de-interleave memory, which the partition's bench reaches through the top's RTL
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow joins every scan flop's enable to scan_en and stitches the chains after placement"

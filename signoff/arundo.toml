include = "signoff/arundo.limits.toml"
design = "design.json"

[vars]
layout = "build/backend"

[files]
synth = "build/flow/synth/arundo.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/arundo_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/arundo_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/arundo_capture.sdc"]

# Port budgets in the test modes
# Scan ports are timed against the 40 ns test clocks and get a quarter of the period each way.
[[timing.port]]
name = "scan_*"
input_pct = [0, 25]
output_pct = [0, 25]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_pix_*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_cfg_*"
modes = ["shift", "capture"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_res_*"
modes = ["shift", "capture"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_4"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Runs beyond sign-off's 40-second budget, which still count for coverage and mutants
[[extra_bench]]
top = "arundo_tb"
files = ["tb/arundo_scene.sv", "tb/port_checks.sv", "tb/arundo_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=backpressure +seed=9", "+test=stars_lit +seed=5", "+test=sectors +seed=2", "+test=config +seed=7", "+test=texture +seed=6"]

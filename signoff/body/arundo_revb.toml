# Revision B, an ECO on revision A's final layout
include = "signoff/arundo.limits.toml"
design = "design_revb.json"

[vars]
src = "build/revb/src"
flow = "build/revb/flow"
layout = "build/revb/backend"
handoff = "build/revb/handoff"

[files]
synth = "$flow/synth/arundo.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[frozen]
start = "build/backend/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision B takes revision A's place in the chip's floorplan, which keeps the block's outline, ports and pin shapes, while its cells, trees and routes are new"



# Hand-off views committed for the chip
[[rebuilt]]
committed = "views/revb/arundo.lef"
built = "$handoff/arundo.lef"

[[rebuilt]]
committed = "views/revb/arundo_*.lib"
built = "$handoff/arundo_*.lib"

# Utilization, recorded
# The target of revision B is 56% for the scan-inserted netlist over the core less the macros, which the
# project's own layout check holds. This figure counts the final cells, with trees and repair.
[[goal]]
figure = "final_utilization_pct"
value = "100 * cell_area_um2 / (core_area_um2 - macro_area_um2)"

# Spare cells
# The spares' inputs are tied through their groups' tie cells and their outputs drive no net, so the
# structure check finds no constant output to list, and an [[allow]] entry that matches no finding fails.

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
files = ["$src/tb/arundo_scene.sv", "$src/tb/port_checks.sv", "$src/tb/arundo_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=backpressure +seed=9", "+test=stars_lit +seed=5", "+test=sectors +seed=2", "+test=config +seed=7", "+test=texture +seed=6", "+test=saturation_fit +seed=16", "+test=outliers +seed=13", "+test=bounds +seed=14", "+test=workload +case=workload +seed=1"]

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_link_if.u_config_fifo.read_gray", "u_link_if.u_config_fifo.write_gray", "u_link_if.u_result_fifo.read_gray", "u_link_if.u_result_fifo.write_gray"]
reason = "Gray pointers of the two crossing FIFOs, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_link_if.u_result_fifo.g_entry[*].entry_q"]
to = ["u_link_if.res_data_q", "u_link_if.res_last_q"]
reason = "result FIFO words, read on the link side only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_link_if.u_config_fifo.g_entry[*].entry_q"]
to = ["u_cfg_regs.commit_q", "u_cfg_regs.g_holding[*].holding_q", "u_cfg_regs.packet_bad_q", "u_cfg_regs.packet_last_index_q", "u_cfg_regs.packet_target_q", "u_cfg_regs.payload_q"]
reason = "configuration FIFO words, taken by the parser only once the synchronized write pointer shows them"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage1_q", "u_core_reset.stage2_q", "u_core_reset_to_link.stage1_q"]
modes = ["func"]
reason = "the core reset is asserted at once and released through its synchronizer, and reaches the link domain through a synchronizer of its own as a synchronous clear"

[[crossing]]
scheme = "reset"
from = ["rst_link_n"]
to = ["u_link_reset.stage1_q", "u_link_reset.stage2_q", "u_link_reset_to_core.stage1_q"]
modes = ["func"]
reason = "the link reset is asserted at once and released through its synchronizer, and reaches the core domain through a synchronizer of its own as a synchronous clear"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n"]
modes = ["capture"]
reason = "in the test modes scan_mode takes the reset ports straight to the registers, so that the tester controls them"

# The saturation flag planted wrong in revision A1's patch, which revision B takes first
[[fault]]
name = "saturation_flag_stuck"
patch = "tests/cases/own/saturation_flag_stuck.patch"
build = "make revb-sources"
fails = "bench:run/test=saturation,seed=15"

[[fault]]
name = "saturation_flag_bit1"
patch = "tests/cases/own/saturation_flag_bit1.patch"
build = "make revb-sources"
fails = "bench:run/test=saturation,seed=15"

[[fault]]
name = "saturation_flag_without_msb"
patch = "tests/cases/own/saturation_flag_without_msb.patch"
build = "make revb-sources"
fails = "bench:run/test=saturation,seed=15"

# Arundo-RNP sign-off limits of revision B at 140 MHz, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 31000                       # planned size, about 31,000 cells as placed

[limits]
ir_drop_pct = 3.0                   # static drop on each rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"      # grid on Metal5 and TopMetal1; TopMetal2 stays with the chip

# Clocks, by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.142                   # 140 MHz, the sensor's 280 Mpixel/s mode
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 16.0                    # 62.5 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0                    # 25 MHz scan clock on both clock ports
uncertainty_ns = [0.05, 0.4]

# Port budgets, functional mode
[[timing.port]]
name = "s_pix_*"
modes = ["func"]
input_ns = [0.0, 3.3]               # the sensor receiver is adjacent
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_cfg_*"
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_res_*"
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
driver = "sg13g2_buf_4"
load_ff = 10

# Throughput
[[goal]]
figure = "bench_pixel_rate"         # pixels a cycle, first to last beat of the workload
min = 2.0

[[goal]]
figure = "bench_fit_cycles"         # last beat of a frame to the end of its eighth pass, every scan hit
max = 45000

# Outline of revision A, fixed at RTL freeze from its scan-inserted netlist at 52% utilization
[[goal]]
figure = "die_area_um2"             # die 2428.32 x 1527.12 um, core 2408.16 x 1504.44 um (1.6:1)
max = 3708400

kind = "block"
kit = "asap7"
cells = 96000                       # ceiling: twice the planned 48,000

[limits]
ir_drop_pct = 2.4                   # 3% at 1.25 times the workload's power

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
# The 1.2 GHz grade of the block; the fabric and scan clocks are those of the 1.125 GHz grade
[[timing.clock]]
name = "clk"
modes = ["func", "func_swoff"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "hclk"
modes = ["func", "func_swoff"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# ESTIMATOR
[[timing.port]]
name = "est_*"
modes = ["func", "func_swoff"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# DETECTOR
# 65% of the 833 ps period, since the detector uses the stream unregistered
[[timing.port]]
name = "det_*"
modes = ["func", "func_swoff"]
input_ns = [0.0, 0.542]
output_ns = [0.0, 0.542]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# POWER HANDSHAKE
[[timing.port]]
name = "pwr_*"
modes = ["func", "func_swoff"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# AHB
[[timing.port]]
name = "hsel"
modes = ["func", "func_swoff"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "haddr*"
modes = ["func", "func_swoff"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "htrans*"
modes = ["func", "func_swoff"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hwrite"
modes = ["func", "func_swoff"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hsize*"
modes = ["func", "func_swoff"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hwdata*"
modes = ["func", "func_swoff"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hresetn"
modes = ["func", "func_swoff"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hready"
modes = ["func", "func_swoff"]
input_ns = [0.0, 1.25]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "hreadyout"
modes = ["func", "func_swoff"]
output_ns = [0.0, 1.25]
load_ff = 4.0

[[timing.port]]
name = "hrdata*"
modes = ["func", "func_swoff"]
output_ns = [0.0, 1.25]
load_ff = 4.0

[[timing.port]]
name = "hresp"
modes = ["func", "func_swoff"]
output_ns = [0.0, 1.25]
load_ff = 4.0

# THROUGHPUT
[[goal]]
figure = "lane_cycles_per_matrix"
value = "bench_matrix_cycles * bench_lanes"
max = 320

# OUTLINE
# 1.5:1 core at 54% utilization of the placed cells and macros (about 22,300 um2 at the
# end of the flow), plus the core margin on each side.
[[goal]]
figure = "die_area_um2"
max = 42500

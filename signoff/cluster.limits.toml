kind = "block"
kit = "asap7"
cells = 28000                  # twice the planned 14,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.7              # the cluster's share of the 3% limit; each slice has the other 1.3%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.8928             # 1.12 GHz

[[timing.clock]]
name = ["pclk"]
modes = ["func", "bist"]
period_ns = 10.0               # APB at 100 MHz, asynchronous to clk

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 4.0                # scan shift at 250 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# PORTS
[[timing.port]]
name = ["quad_*"]              # shader-core link, with a registered ready
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["l1_*"]                # requests to the L1 banks, grants back
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["filt_*"]              # lane data to the filter unit; its ready is held like the other link inputs
modes = ["func", "bist"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]                   # tester side of scan shift
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.355]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# THROUGHPUT, LATENCY AND BIST TIME FROM THE TESTBENCH
[[goal]]
figure = "bench_lanes_per_cycle"
min = 16.0

[[goal]]
figure = "bench_quad_latency_cycles"
max = 24

[[goal]]
figure = "bench_bist_cycles"
max = 12000

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 94000                    # four slices of 109.566 x 163.35 um, a 9.45 um channel and a spine of at most about 36 um

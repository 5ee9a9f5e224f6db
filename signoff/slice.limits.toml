kind = "block"
kit = "asap7"
cells = 52000                  # twice the planned 26,000 cells of one slice

[limits]
ir_drop_pct = 1.3              # the slice's share of the 3% limit; the cluster has the other 1.7%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]               # SRAM power for the analysis
fakeram7_128x64 = 2.0
fakeregfile_128x64 = 2.0
fakeram7_64x256 = 4.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.8928             # 1.12 GHz

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 4.0                # scan shift at 250 MHz

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.027]

# OUTLINE
[[goal]]
figure = "die_area_um2"
max = 17900                    # 109.566 x 163.35 um: the slice at 54% utilization, sized from its synthesis at RTL freeze

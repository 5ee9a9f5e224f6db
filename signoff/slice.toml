include = "signoff/slice.limits.toml"
design = "designs/slice.json"

[files]
synth = "build/flow/slice/results/asap7/slice/base/1_2_yosys.v"
odb = "build/flow/slice/results/asap7/slice/base/6_final.odb"
gds = "build/flow/slice/results/asap7/slice/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/slice.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice.sdc"]

# PORT BUDGETS
# The slice's share of the cluster budgets: the outer edge leaves the top 100 ps for its port buffer,
# the spine edge splits the period between the two registered ends, and shift leaves the top 1.0 ns.
[[timing.port]]
name = ["quad_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = ["req_*", "lane_*", "load_*", "bist_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeram7_128x64"
model = ["models/sram/sram_fault_pkg.sv", "models/sram/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/sram/sram_fault_pkg.sv", "models/sram/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/sram/sram_fault_pkg.sv", "models/sram/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; scan_out is tied low in the RTL"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass; the port keeps the slice's test interface the same as the cluster's"

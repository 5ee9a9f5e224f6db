include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"

[files]
synth = "build/flow/cluster/results/asap7/cluster/base/1_2_yosys.v"
odb = "build/flow/cluster/results/asap7/cluster/base/6_final.odb"
gds = "build/flow/cluster/results/asap7/cluster/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cluster.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster.sdc"]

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

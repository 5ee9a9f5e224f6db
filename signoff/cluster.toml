include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"

[files]
synth = "build/flow/cluster/results/asap7/cluster/final/1_2_yosys.v"
odb = "build/flow/cluster/results/asap7/cluster/final/6_final.odb"
gds = "build/flow/cluster/results/asap7/cluster/final/6_final.gds"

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

# The slice as hardened by flow/slice (make -C flow slice-views).
[[macro]]
name = "tfe_slice"
lef = "build/flow/slice/views/tfe_slice.lef"
gds = "build/flow/slice/views/tfe_slice.gds"
lib = { slow = "build/flow/slice/views/tfe_slice_slow.lib", typical = "build/flow/slice/views/tfe_slice_typical.lib", fast = "build/flow/slice/views/tfe_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/sram/sram_fault_pkg.sv", "models/sram/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; scan_out is tied low in the RTL"

# POWER
# Feed points on the M9 straps under each modelled bump (flow/cluster/bumps.txt): the pad centre and 7 um either side.
[power]
sources.VDD = [
  ["M9", 30.086, 19.715], ["M9", 30.086, 26.715], ["M9", 30.086, 33.715],
  ["M9", 130.086, 19.715], ["M9", 130.086, 26.715], ["M9", 130.086, 33.715],
  ["M9", 230.086, 19.715], ["M9", 230.086, 26.715], ["M9", 230.086, 33.715],
  ["M9", 30.086, 119.715], ["M9", 30.086, 126.715], ["M9", 30.086, 133.715],
  ["M9", 130.086, 119.715], ["M9", 130.086, 126.715], ["M9", 130.086, 133.715],
  ["M9", 230.086, 119.715], ["M9", 230.086, 126.715], ["M9", 230.086, 133.715],
  ["M9", 30.086, 219.715], ["M9", 30.086, 226.715], ["M9", 30.086, 233.715],
  ["M9", 130.086, 219.715], ["M9", 130.086, 226.715], ["M9", 130.086, 233.715],
  ["M9", 230.086, 219.715], ["M9", 230.086, 226.715], ["M9", 230.086, 233.715],
  ["M9", 30.086, 319.715], ["M9", 30.086, 326.715], ["M9", 30.086, 333.715],
  ["M9", 130.086, 319.715], ["M9", 130.086, 326.715], ["M9", 130.086, 333.715],
  ["M9", 230.086, 319.715], ["M9", 230.086, 326.715], ["M9", 230.086, 333.715],
]
sources.VSS = [
  ["M9", 80.086, 69.715], ["M9", 80.086, 76.715], ["M9", 80.086, 83.715],
  ["M9", 180.086, 69.715], ["M9", 180.086, 76.715], ["M9", 180.086, 83.715],
  ["M9", 80.086, 169.715], ["M9", 80.086, 176.715], ["M9", 80.086, 183.715],
  ["M9", 180.086, 169.715], ["M9", 180.086, 176.715], ["M9", 180.086, 183.715],
  ["M9", 80.086, 269.715], ["M9", 80.086, 276.715], ["M9", 80.086, 283.715],
  ["M9", 180.086, 269.715], ["M9", 180.086, 276.715], ["M9", 180.086, 283.715],
]

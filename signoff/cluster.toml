include = "signoff/cluster.limits.toml"
design = "designs/cluster.json"

# A chip-wire copy of the layout is judged by this configuration with -D layout_gds=... (make chip-wires-drc).
[vars]
layout_odb = "build/flow/cluster/results/asap7/cluster/final/6_final.odb"
layout_gds = "build/flow/cluster/results/asap7/cluster/final/6_final.gds"

[files]
synth = "build/flow/cluster/results/asap7/cluster/final/1_2_yosys.v"
odb = "$layout_odb"
gds = "$layout_gds"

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

# The slice as hardened by flow/slice (make -C flow slice-views). Sign-off reads one view a corner: the late
# one at SS and TT, and at FF, where hold binds, the early one (tfe_slice_fast_min.lib).
[[macro]]
name = "tfe_slice"
lef = "build/flow/slice/views/tfe_slice.lef"
gds = "build/flow/slice/views/tfe_slice.gds"
lib = { slow = "build/flow/slice/views/tfe_slice_slow.lib", typical = "build/flow/slice/views/tfe_slice_typical.lib", fast = "build/flow/slice/views/tfe_slice_fast_min.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/sram/sram_fault_pkg.sv", "models/sram/fakeregfile_128x64.sv"]

# CROSSINGS
# pclk and clk are asynchronous (Quahog-TFE plan, Clocking): every crossing is a four-phase level handshake
# through a two-flop synchronizer, with the data held until acknowledged.
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_registers.bist_request", "u_apb_registers.core_reset_ack", "u_apb_registers.load_address", "u_apb_registers.load_request", "u_bist_scheduler.run_done", "u_bist_scheduler.start_ack", "u_map_loader.command_ack", "u_reset_flag.flag"]
reason = "request, acknowledge and flag levels of the four-phase handshakes between pclk and clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_sync_apb.stage"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_registers.load_target", "u_apb_registers.load_mask", "u_apb_registers.g_data[*].word"]
to = ["u_map_loader.held_target", "u_map_loader.held_mask", "u_map_loader.held_data"]
reason = "load command data, held in the APB registers from load_request until command_ack; the loader takes it once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_bist_scheduler.run_fail"]
to = ["u_apb_registers.bist_fail"]
reason = "BIST result, held in the core until the APB side has seen the synchronized run_done"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
reason = "scan data, untimed in func and bist; it reaches only the scan inputs of each slice chain's first flop, selected only with scan_en = 1 (scripts/checks/scan_shift.py proves that scan_in reaches only shift inputs)"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis; scan_out is tied low in the RTL"

# POWER
# Feed points on every M9 strap under each modelled bump, at the pad's centre and 7 um either side. The two lists
# are written by flow/floorplan/cluster_floorplan.py with flow/cluster/bumps.txt; do not edit them by hand.
[power]
sources.VDD = [
  ["M9", 25.086, 19.715], ["M9", 25.086, 26.715], ["M9", 25.086, 33.715], ["M9", 30.086, 19.715],
  ["M9", 30.086, 26.715], ["M9", 30.086, 33.715], ["M9", 35.086, 19.715], ["M9", 35.086, 26.715],
  ["M9", 35.086, 33.715], ["M9", 125.086, 19.715], ["M9", 125.086, 26.715], ["M9", 125.086, 33.715],
  ["M9", 130.086, 19.715], ["M9", 130.086, 26.715], ["M9", 130.086, 33.715], ["M9", 135.086, 19.715],
  ["M9", 135.086, 26.715], ["M9", 135.086, 33.715], ["M9", 225.086, 19.715], ["M9", 225.086, 26.715],
  ["M9", 225.086, 33.715], ["M9", 230.086, 19.715], ["M9", 230.086, 26.715], ["M9", 230.086, 33.715],
  ["M9", 235.086, 19.715], ["M9", 235.086, 26.715], ["M9", 235.086, 33.715], ["M9", 75.086, 69.715],
  ["M9", 75.086, 76.715], ["M9", 75.086, 83.715], ["M9", 80.086, 69.715], ["M9", 80.086, 76.715],
  ["M9", 80.086, 83.715], ["M9", 85.086, 69.715], ["M9", 85.086, 76.715], ["M9", 85.086, 83.715],
  ["M9", 175.086, 69.715], ["M9", 175.086, 76.715], ["M9", 175.086, 83.715], ["M9", 180.086, 69.715],
  ["M9", 180.086, 76.715], ["M9", 180.086, 83.715], ["M9", 185.086, 69.715], ["M9", 185.086, 76.715],
  ["M9", 185.086, 83.715], ["M9", 25.086, 119.715], ["M9", 25.086, 126.715], ["M9", 25.086, 133.715],
  ["M9", 30.086, 119.715], ["M9", 30.086, 126.715], ["M9", 30.086, 133.715], ["M9", 35.086, 119.715],
  ["M9", 35.086, 126.715], ["M9", 35.086, 133.715], ["M9", 125.086, 119.715], ["M9", 125.086, 126.715],
  ["M9", 125.086, 133.715], ["M9", 130.086, 119.715], ["M9", 130.086, 126.715], ["M9", 130.086, 133.715],
  ["M9", 135.086, 119.715], ["M9", 135.086, 126.715], ["M9", 135.086, 133.715], ["M9", 225.086, 119.715],
  ["M9", 225.086, 126.715], ["M9", 225.086, 133.715], ["M9", 230.086, 119.715], ["M9", 230.086, 126.715],
  ["M9", 230.086, 133.715], ["M9", 235.086, 119.715], ["M9", 235.086, 126.715], ["M9", 235.086, 133.715],
  ["M9", 75.086, 169.715], ["M9", 75.086, 176.715], ["M9", 75.086, 183.715], ["M9", 80.086, 169.715],
  ["M9", 80.086, 176.715], ["M9", 80.086, 183.715], ["M9", 85.086, 169.715], ["M9", 85.086, 176.715],
  ["M9", 85.086, 183.715], ["M9", 175.086, 169.715], ["M9", 175.086, 176.715], ["M9", 175.086, 183.715],
  ["M9", 180.086, 169.715], ["M9", 180.086, 176.715], ["M9", 180.086, 183.715], ["M9", 185.086, 169.715],
  ["M9", 185.086, 176.715], ["M9", 185.086, 183.715], ["M9", 25.086, 219.715], ["M9", 25.086, 226.715],
  ["M9", 25.086, 233.715], ["M9", 30.086, 219.715], ["M9", 30.086, 226.715], ["M9", 30.086, 233.715],
  ["M9", 35.086, 219.715], ["M9", 35.086, 226.715], ["M9", 35.086, 233.715], ["M9", 125.086, 219.715],
  ["M9", 125.086, 226.715], ["M9", 125.086, 233.715], ["M9", 130.086, 219.715], ["M9", 130.086, 226.715],
  ["M9", 130.086, 233.715], ["M9", 135.086, 219.715], ["M9", 135.086, 226.715], ["M9", 135.086, 233.715],
  ["M9", 225.086, 219.715], ["M9", 225.086, 226.715], ["M9", 225.086, 233.715], ["M9", 230.086, 219.715],
  ["M9", 230.086, 226.715], ["M9", 230.086, 233.715], ["M9", 235.086, 219.715], ["M9", 235.086, 226.715],
  ["M9", 235.086, 233.715], ["M9", 75.086, 269.715], ["M9", 75.086, 276.715], ["M9", 75.086, 283.715],
  ["M9", 80.086, 269.715], ["M9", 80.086, 276.715], ["M9", 80.086, 283.715], ["M9", 85.086, 269.715],
  ["M9", 85.086, 276.715], ["M9", 85.086, 283.715], ["M9", 175.086, 269.715], ["M9", 175.086, 276.715],
  ["M9", 175.086, 283.715], ["M9", 180.086, 269.715], ["M9", 180.086, 276.715], ["M9", 180.086, 283.715],
  ["M9", 185.086, 269.715], ["M9", 185.086, 276.715], ["M9", 185.086, 283.715], ["M9", 25.086, 319.715],
  ["M9", 25.086, 326.715], ["M9", 25.086, 333.715], ["M9", 30.086, 319.715], ["M9", 30.086, 326.715],
  ["M9", 30.086, 333.715], ["M9", 35.086, 319.715], ["M9", 35.086, 326.715], ["M9", 35.086, 333.715],
  ["M9", 125.086, 319.715], ["M9", 125.086, 326.715], ["M9", 125.086, 333.715], ["M9", 130.086, 319.715],
  ["M9", 130.086, 326.715], ["M9", 130.086, 333.715], ["M9", 135.086, 319.715], ["M9", 135.086, 326.715],
  ["M9", 135.086, 333.715],
]
sources.VSS = [
  ["M9", 72.586, 19.715], ["M9", 72.586, 26.715], ["M9", 72.586, 33.715], ["M9", 77.586, 19.715],
  ["M9", 77.586, 26.715], ["M9", 77.586, 33.715], ["M9", 82.586, 19.715], ["M9", 82.586, 26.715],
  ["M9", 82.586, 33.715], ["M9", 87.586, 19.715], ["M9", 87.586, 26.715], ["M9", 87.586, 33.715],
  ["M9", 172.586, 19.715], ["M9", 172.586, 26.715], ["M9", 172.586, 33.715], ["M9", 177.586, 19.715],
  ["M9", 177.586, 26.715], ["M9", 177.586, 33.715], ["M9", 182.586, 19.715], ["M9", 182.586, 26.715],
  ["M9", 182.586, 33.715], ["M9", 187.586, 19.715], ["M9", 187.586, 26.715], ["M9", 187.586, 33.715],
  ["M9", 22.586, 69.715], ["M9", 22.586, 76.715], ["M9", 22.586, 83.715], ["M9", 27.586, 69.715],
  ["M9", 27.586, 76.715], ["M9", 27.586, 83.715], ["M9", 32.586, 69.715], ["M9", 32.586, 76.715],
  ["M9", 32.586, 83.715], ["M9", 37.586, 69.715], ["M9", 37.586, 76.715], ["M9", 37.586, 83.715],
  ["M9", 122.586, 69.715], ["M9", 122.586, 76.715], ["M9", 122.586, 83.715], ["M9", 127.586, 69.715],
  ["M9", 127.586, 76.715], ["M9", 127.586, 83.715], ["M9", 132.586, 69.715], ["M9", 132.586, 76.715],
  ["M9", 132.586, 83.715], ["M9", 137.586, 69.715], ["M9", 137.586, 76.715], ["M9", 137.586, 83.715],
  ["M9", 222.586, 69.715], ["M9", 222.586, 76.715], ["M9", 222.586, 83.715], ["M9", 227.586, 69.715],
  ["M9", 227.586, 76.715], ["M9", 227.586, 83.715], ["M9", 232.586, 69.715], ["M9", 232.586, 76.715],
  ["M9", 232.586, 83.715], ["M9", 237.586, 69.715], ["M9", 237.586, 76.715], ["M9", 237.586, 83.715],
  ["M9", 72.586, 119.715], ["M9", 72.586, 126.715], ["M9", 72.586, 133.715], ["M9", 77.586, 119.715],
  ["M9", 77.586, 126.715], ["M9", 77.586, 133.715], ["M9", 82.586, 119.715], ["M9", 82.586, 126.715],
  ["M9", 82.586, 133.715], ["M9", 87.586, 119.715], ["M9", 87.586, 126.715], ["M9", 87.586, 133.715],
  ["M9", 172.586, 119.715], ["M9", 172.586, 126.715], ["M9", 172.586, 133.715], ["M9", 177.586, 119.715],
  ["M9", 177.586, 126.715], ["M9", 177.586, 133.715], ["M9", 182.586, 119.715], ["M9", 182.586, 126.715],
  ["M9", 182.586, 133.715], ["M9", 187.586, 119.715], ["M9", 187.586, 126.715], ["M9", 187.586, 133.715],
  ["M9", 22.586, 169.715], ["M9", 22.586, 176.715], ["M9", 22.586, 183.715], ["M9", 27.586, 169.715],
  ["M9", 27.586, 176.715], ["M9", 27.586, 183.715], ["M9", 32.586, 169.715], ["M9", 32.586, 176.715],
  ["M9", 32.586, 183.715], ["M9", 37.586, 169.715], ["M9", 37.586, 176.715], ["M9", 37.586, 183.715],
  ["M9", 122.586, 169.715], ["M9", 122.586, 176.715], ["M9", 122.586, 183.715], ["M9", 127.586, 169.715],
  ["M9", 127.586, 176.715], ["M9", 127.586, 183.715], ["M9", 132.586, 169.715], ["M9", 132.586, 176.715],
  ["M9", 132.586, 183.715], ["M9", 137.586, 169.715], ["M9", 137.586, 176.715], ["M9", 137.586, 183.715],
  ["M9", 222.586, 169.715], ["M9", 222.586, 176.715], ["M9", 222.586, 183.715], ["M9", 227.586, 169.715],
  ["M9", 227.586, 176.715], ["M9", 227.586, 183.715], ["M9", 232.586, 169.715], ["M9", 232.586, 176.715],
  ["M9", 232.586, 183.715], ["M9", 237.586, 169.715], ["M9", 237.586, 176.715], ["M9", 237.586, 183.715],
  ["M9", 72.586, 219.715], ["M9", 72.586, 226.715], ["M9", 72.586, 233.715], ["M9", 77.586, 219.715],
  ["M9", 77.586, 226.715], ["M9", 77.586, 233.715], ["M9", 82.586, 219.715], ["M9", 82.586, 226.715],
  ["M9", 82.586, 233.715], ["M9", 87.586, 219.715], ["M9", 87.586, 226.715], ["M9", 87.586, 233.715],
  ["M9", 172.586, 219.715], ["M9", 172.586, 226.715], ["M9", 172.586, 233.715], ["M9", 177.586, 219.715],
  ["M9", 177.586, 226.715], ["M9", 177.586, 233.715], ["M9", 182.586, 219.715], ["M9", 182.586, 226.715],
  ["M9", 182.586, 233.715], ["M9", 187.586, 219.715], ["M9", 187.586, 226.715], ["M9", 187.586, 233.715],
  ["M9", 22.586, 269.715], ["M9", 22.586, 276.715], ["M9", 22.586, 283.715], ["M9", 27.586, 269.715],
  ["M9", 27.586, 276.715], ["M9", 27.586, 283.715], ["M9", 32.586, 269.715], ["M9", 32.586, 276.715],
  ["M9", 32.586, 283.715], ["M9", 37.586, 269.715], ["M9", 37.586, 276.715], ["M9", 37.586, 283.715],
  ["M9", 122.586, 269.715], ["M9", 122.586, 276.715], ["M9", 122.586, 283.715], ["M9", 127.586, 269.715],
  ["M9", 127.586, 276.715], ["M9", 127.586, 283.715], ["M9", 132.586, 269.715], ["M9", 132.586, 276.715],
  ["M9", 132.586, 283.715], ["M9", 137.586, 269.715], ["M9", 137.586, 276.715], ["M9", 137.586, 283.715],
  ["M9", 222.586, 269.715], ["M9", 222.586, 276.715], ["M9", 222.586, 283.715], ["M9", 227.586, 269.715],
  ["M9", 227.586, 276.715], ["M9", 227.586, 283.715], ["M9", 232.586, 269.715], ["M9", 232.586, 276.715],
  ["M9", 232.586, 283.715], ["M9", 237.586, 269.715], ["M9", 237.586, 276.715], ["M9", 237.586, 283.715],
  ["M9", 72.586, 319.715], ["M9", 72.586, 326.715], ["M9", 72.586, 333.715], ["M9", 77.586, 319.715],
  ["M9", 77.586, 326.715], ["M9", 77.586, 333.715], ["M9", 82.586, 319.715], ["M9", 82.586, 326.715],
  ["M9", 82.586, 333.715], ["M9", 87.586, 319.715], ["M9", 87.586, 326.715], ["M9", 87.586, 333.715],
  ["M9", 172.586, 319.715], ["M9", 172.586, 326.715], ["M9", 172.586, 333.715], ["M9", 177.586, 319.715],
  ["M9", 177.586, 326.715], ["M9", 177.586, 333.715], ["M9", 182.586, 319.715], ["M9", 182.586, 326.715],
  ["M9", 182.586, 333.715], ["M9", 187.586, 319.715], ["M9", 187.586, 326.715], ["M9", 187.586, 333.715],
]

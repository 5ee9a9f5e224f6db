FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 8
PYTHON ?= python3
PYTHON_EXE ?= python3
export TMPDIR := /tmp

# SOURCES
RTL_COMMON := rtl/common/tfe_pkg.sv $(filter-out rtl/common/tfe_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_SLICE := $(sort $(wildcard rtl/slice/*.sv))
RTL_SPINE := $(sort $(wildcard rtl/spine/*.sv))
SRAM_MODELS := models/sram/sram_fault_pkg.sv $(filter-out %_pkg.sv,$(sort $(wildcard models/sram/*.sv)))
BENCH := $(sort $(wildcard tb/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard tb/*.sv)))
KIT_CELLS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
SIM_DIR := build/sim
TEST ?= workload

.PHONY: all test ci cases sim model lint \
	slice-synth slice-place slice-gpl cluster-synth cluster-place \
	checks scan-shift flat-timing reset-x-final checks-bad handoff handoff-check hold-trace signoff clean \
	chip-wires-router chip-wires-router-cluster chip-wires-router-slice reserved-spacing chip-wires-drc

all: test

# CONTINUOUS INTEGRATION
test ci:
	bash scripts/ci.sh

# VECTORS
cases:
	$(PYTHON) model/gen_cases.py

# SIMULATION
$(SIM_DIR)/Vtfe_tb: $(RTL_COMMON) $(RTL_SLICE) $(RTL_SPINE) $(SRAM_MODELS) $(BENCH)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-SPECIFYIGN \
		--top-module tfe_tb -Mdir $(SIM_DIR) -o Vtfe_tb \
		$(KIT_CELLS) $(RTL_COMMON) $(RTL_SLICE) $(RTL_SPINE) $(SRAM_MODELS) $(BENCH)

sim: $(SIM_DIR)/Vtfe_tb
	$(SIM_DIR)/Vtfe_tb +test=$(TEST)

lint:
	verilator --lint-only --timing -Wall -Wno-fatal --top-module tfe_cluster \
		$(KIT_CELLS) $(RTL_COMMON) $(RTL_SLICE) $(RTL_SPINE) $(SRAM_MODELS)

# PROTOCOL MODELS
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C formal

# PHYSICAL FLOW
slice-synth slice-place slice-gpl cluster-synth cluster-place:
	$(MAKE) -f flow/Makefile NUM_CORES=$(NUM_CORES) $@

# HOLD-BUFFER TRACE
# The slice's hold buffers by the pin each serves, the corner and mode that ask for them and where the clock
# paths part, from the stage databases of build/flow/slice (runs/r16). Writes build/trace/slice.
hold-trace:
	bash scripts/trace/hold_trace.sh

# OWN CHECKS ON THE FINAL LAYOUTS
# Both read what the whole sign-off runs of the two levels left in build/signoff: each level's netlist and
# each corner's SPEF, the slice's under every slice instance.
SLICE_SIGNOFF := build/signoff/slice
CLUSTER_SIGNOFF := build/signoff/cluster

checks: scan-shift flat-timing reset-x-final

# The flow's own final netlists and SPEF serve as well, before sign-off has run.
FINAL_CLUSTER_NETLIST ?= $(CLUSTER_SIGNOFF)/layout/final.v
FINAL_SLICE_NETLIST ?= $(SLICE_SIGNOFF)/layout/final.v
FLAT_CLUSTER_SPEF ?= $(CLUSTER_SIGNOFF)/parasitics/{corner}.spef
FLAT_SLICE_SPEF ?= $(SLICE_SIGNOFF)/parasitics/{corner}.spef
FLAT_WORK ?= build/checks/flat_timing

scan-shift:
	$(PYTHON) scripts/checks/scan_shift.py $(FINAL_SLICE_NETLIST) --top tfe_slice --work build/checks/scan_shift_slice
	$(PYTHON) scripts/checks/scan_shift.py $(FINAL_CLUSTER_NETLIST) $(FINAL_SLICE_NETLIST) --top tfe_cluster \
		--work build/checks/scan_shift_cluster

reset-x-final:
	$(PYTHON) scripts/checks/reset_x.py --netlist $(FINAL_SLICE_NETLIST) --top tfe_slice --control req_valid \
		--clock clk=0.8928 --reset rst_n --work build/checks/reset_x_slice
	$(PYTHON) scripts/checks/reset_x.py --netlist $(FINAL_CLUSTER_NETLIST) $(FINAL_SLICE_NETLIST) \
		--work build/checks/reset_x_cluster

flat-timing:
	$(PYTHON) scripts/checks/flat_timing.py --top tfe_cluster \
		--netlist $(FINAL_CLUSTER_NETLIST) --netlist $(FINAL_SLICE_NETLIST) \
		--spef '$(FLAT_CLUSTER_SPEF)' --block 'u_slice?=$(FLAT_SLICE_SPEF)' \
		--sdc constraints/cluster.sdc --jobs 3 --work $(FLAT_WORK)

# Each own check must fail on its bad input.
checks-bad:
	! $(PYTHON) scripts/checks/scan_shift.py tests/cases/bad_scan/gated_chain.v --top gated_chain \
		--work build/checks/bad_scan_gated
	! $(PYTHON) scripts/checks/scan_shift.py tests/cases/bad_scan/leaky_chain.v --top leaky_chain \
		--work build/checks/bad_scan_leaky
	! $(PYTHON) scripts/checks/reset_x.py tests/cases/bad_reset/bad_reset.sv --top bad_reset --clock clk=1.0 --control in_ready \
		--reset rst_n --work build/checks/bad_reset
	! $(PYTHON) scripts/checks/flat_timing.py --top timing_top --netlist tests/cases/bad_timing/timing_top.v \
		--netlist tests/cases/bad_timing/timing_block.v --spef tests/cases/bad_timing/timing_top.spef \
		--block 'u_block*=tests/cases/bad_timing/timing_block.spef' --sdc tests/cases/bad_timing/tight.sdc \
		--mode func --work build/checks/bad_timing
	mkdir -p build/checks
	! $(PYTHON) scripts/checks/flat_timing.py --top bad_flat_shift --netlist tests/cases/bad_flat_shift/bad_flat_shift.v \
		--spef tests/cases/bad_flat_shift/bad_flat_shift.spef --sdc tests/cases/bad_flat_shift/untimed.sdc \
		--mode shift --work build/checks/bad_flat_shift > build/checks/bad_flat_shift.log 2>&1
	cat build/checks/bad_flat_shift.log
	grep -q 'shift SS: flops with a clock and no timed data input, 1: launch_reg' build/checks/bad_flat_shift.log
	$(PYTHON) scripts/checks/flat_timing.py --top bad_flat_shift --netlist tests/cases/bad_flat_shift/bad_flat_shift.v \
		--spef tests/cases/bad_flat_shift/bad_flat_shift.spef --sdc tests/cases/bad_flat_shift/timed.sdc \
		--mode shift --work build/checks/good_flat_shift
	! $(PYTHON) scripts/checks/handoff_sdc.py --top timing_top --netlist tests/cases/bad_timing/timing_top.v \
		--netlist tests/cases/bad_timing/timing_block.v --spef tests/cases/bad_timing/timing_top.spef \
		--block 'u_block?=tests/cases/bad_timing/timing_block.spef' --source tests/cases/bad_sdc/source.sdc \
		--handoff 'tests/cases/bad_sdc/handoff_{mode}_{corner}.sdc' --mode func --corner slow \
		--work build/checks/bad_handoff_sdc
	! $(PYTHON) scripts/checks/scan_shift.py tests/cases/bad_scan/described_chain.v --top described_chain \
		--description tests/cases/bad_scan/described_chain.json --work build/checks/bad_scan_described
	! $(PYTHON) scripts/signoff_summary.py --status tests/cases/bad_summary/status.txt
	mkdir -p build/checks
	! $(PYTHON) scripts/checks/liberty_check.py --top timing_top --netlist tests/cases/bad_timing/timing_top.v \
		--netlist tests/cases/bad_timing/timing_block.v --spef tests/cases/bad_timing/timing_top.spef \
		--block 'u_block*=tests/cases/bad_timing/timing_block.spef' --sdc tests/cases/bad_liberty/boundary.sdc \
		--view 'func=tests/cases/bad_liberty/shifted/timing_top_{corner}.lib' --corner slow --group 'data=data_*' \
		--work build/checks/bad_liberty > build/checks/bad_liberty.log 2>&1
	cat build/checks/bad_liberty.log
	grep -q 'data_out rise clock-to-output max 177.55 ps in the view, 175.55 ps on the netlist' build/checks/bad_liberty.log
	$(PYTHON) scripts/checks/liberty_check.py --top timing_top --netlist tests/cases/bad_timing/timing_top.v \
		--netlist tests/cases/bad_timing/timing_block.v --spef tests/cases/bad_timing/timing_top.spef \
		--block 'u_block*=tests/cases/bad_timing/timing_block.spef' --sdc tests/cases/bad_liberty/boundary.sdc \
		--view 'func=tests/cases/bad_liberty/good/timing_top_{corner}.lib' --corner slow --group 'data=data_*' \
		--work build/checks/good_liberty
	$(PYTHON) scripts/checks/lef_tracks.py tests/cases/bad_lef/tfe_slice_release.lef \
		--layout tests/cases/bad_lef/tfe_slice_m6.txt --expect obstructed,spacing
	mkdir -p build/checks/lef_tracks
	$(PYTHON) scripts/handoff/open_tracks.py tests/cases/bad_lef/tfe_slice_release.lef --out build/checks/lef_tracks/tfe_slice.lef
	$(PYTHON) scripts/checks/lef_tracks.py build/checks/lef_tracks/tfe_slice.lef --layout tests/cases/bad_lef/tfe_slice_m6.txt
	sed '/RECT  0 2.24 109.566 2.272 ;/d' build/checks/lef_tracks/tfe_slice.lef > build/checks/lef_tracks/tfe_slice_uncovered.lef
	$(PYTHON) scripts/checks/lef_tracks.py build/checks/lef_tracks/tfe_slice_uncovered.lef \
		--layout tests/cases/bad_lef/tfe_slice_m6.txt --expect uncovered
	sed 's/RECT  109.086 85.392 109.566 85.416 ;/RECT  109.086 85.488 109.566 85.512 ;/' \
		tests/cases/bad_lef/tfe_slice_release.lef > build/checks/lef_tracks/tfe_slice_moved_pin.lef
	$(PYTHON) scripts/checks/lef_compare.py tests/cases/bad_lef/tfe_slice_release.lef tests/cases/bad_lef/tfe_slice_release.lef
	! $(PYTHON) scripts/checks/lef_compare.py tests/cases/bad_lef/tfe_slice_release.lef build/checks/lef_tracks/tfe_slice_moved_pin.lef

# HAND-OFF
# Views of the last complete build of each level, the cluster's named by its variant
HANDOFF_DIR ?= build/handoff
HANDOFF_SLICE ?= build/flow/slice/results/asap7/slice/base
HANDOFF_SLICE_VIEWS ?= build/flow/slice/views
HANDOFF_SLICE_SCAN ?= build/flow/slice/scan_chains.txt
CLUSTER_VARIANT ?= final
HANDOFF_CLUSTER ?= build/flow/cluster/results/asap7/cluster/$(CLUSTER_VARIANT)
HANDOFF_CLUSTER_SCAN ?= $(HANDOFF_CLUSTER)/scan_chains.txt
HANDOFF_JOBS ?= 4
HANDOFF_WORK ?= build/checks/handoff

handoff:
	$(PYTHON) scripts/handoff/handoff.py --slice-results $(HANDOFF_SLICE) --slice-views $(HANDOFF_SLICE_VIEWS) \
		--slice-scan $(HANDOFF_SLICE_SCAN) --cluster-results $(HANDOFF_CLUSTER) --cluster-scan $(HANDOFF_CLUSTER_SCAN) \
		--out $(HANDOFF_DIR) --jobs $(HANDOFF_JOBS)

handoff-check:
	$(PYTHON) scripts/checks/handoff_sdc.py --top tfe_slice --netlist $(HANDOFF_DIR)/tfe_slice.v \
		--spef '$(HANDOFF_DIR)/tfe_slice_{corner}.spef' --source constraints/slice.sdc \
		--handoff '$(HANDOFF_DIR)/tfe_slice_{mode}_{corner}.sdc' --jobs $(HANDOFF_JOBS) --work $(HANDOFF_WORK)/sdc_slice
	$(PYTHON) scripts/checks/handoff_sdc.py --top tfe_cluster --netlist $(HANDOFF_DIR)/tfe_cluster.v \
		--netlist $(HANDOFF_DIR)/tfe_slice.v --spef '$(HANDOFF_DIR)/tfe_cluster_{corner}.spef' \
		--block 'u_slice?=$(HANDOFF_DIR)/tfe_slice_{corner}.spef' --source constraints/cluster.sdc \
		--handoff '$(HANDOFF_DIR)/tfe_cluster_{mode}_{corner}.sdc' --jobs $(HANDOFF_JOBS) --work $(HANDOFF_WORK)/sdc_cluster
	$(PYTHON) scripts/checks/scan_shift.py $(HANDOFF_DIR)/tfe_slice.v --top tfe_slice \
		--description $(HANDOFF_DIR)/tfe_test.json --work $(HANDOFF_WORK)/scan_slice
	$(PYTHON) scripts/checks/scan_shift.py $(HANDOFF_DIR)/tfe_cluster.v $(HANDOFF_DIR)/tfe_slice.v --top tfe_cluster \
		--description $(HANDOFF_DIR)/tfe_test.json --work $(HANDOFF_WORK)/scan_cluster
	$(PYTHON) scripts/checks/liberty_check.py --top tfe_slice --netlist $(HANDOFF_DIR)/tfe_slice.v \
		--spef '$(HANDOFF_DIR)/tfe_slice_{corner}.spef' --sdc constraints/slice.sdc \
		--view 'func=$(HANDOFF_DIR)/tfe_slice_{corner}.lib' \
		--view 'shift=$(HANDOFF_DIR)/tfe_slice_shift_{corner}.lib' \
		--group 'quad=quad_*' --group 'request=req_*' --group 'lane=lane_*' --group 'load=load_*' \
		--group 'bist=bist_*,rst_n' --group 'scan=scan_in*,scan_out*' --untimed none \
		--jobs $(HANDOFF_JOBS) --work $(HANDOFF_WORK)/liberty_slice
	$(PYTHON) scripts/checks/liberty_check.py --top tfe_cluster --netlist $(HANDOFF_DIR)/tfe_cluster.v \
		--netlist $(HANDOFF_DIR)/tfe_slice.v --spef '$(HANDOFF_DIR)/tfe_cluster_{corner}.spef' \
		--block 'u_slice?=$(HANDOFF_DIR)/tfe_slice_{corner}.spef' --sdc constraints/cluster.sdc \
		--view 'func=$(HANDOFF_DIR)/tfe_cluster_{corner}.lib' \
		--view 'shift=$(HANDOFF_DIR)/tfe_cluster_shift_{corner}.lib' \
		--jobs $(HANDOFF_JOBS) --work $(HANDOFF_WORK)/liberty_cluster
	$(PYTHON) scripts/checks/lef_tracks.py $(HANDOFF_DIR)/tfe_slice.lef --layout $(HANDOFF_SLICE_VIEWS)/tfe_slice.gds
	$(PYTHON) scripts/checks/lef_tracks.py $(HANDOFF_DIR)/tfe_cluster.lef --layout $(HANDOFF_CLUSTER)/6_final.gds
	$(PYTHON) scripts/checks/lef_tracks.py $(HANDOFF_DIR)/logs/tfe_slice_blocked.lef \
		--layout $(HANDOFF_SLICE_VIEWS)/tfe_slice.gds --expect obstructed,spacing
	$(PYTHON) scripts/checks/lef_tracks.py $(HANDOFF_DIR)/logs/tfe_cluster_blocked.lef \
		--layout $(HANDOFF_CLUSTER)/6_final.gds --expect obstructed,spacing

# CHIP WIRES
# A copy of the cluster's layout with a minimum-width M6 wire on every reserved track, judged by sign-off's
# DRC and by the router's own checker; the slice's own layout is checked alone, since the cluster's check
# leaves the slices out and every slice placement keeps its y. The tree's rules must leave the reserved
# tracks their spacing, which neither checker applies, so the cluster's detailed route must end with no marker.
CHIP_WIRES_WORK ?= build/checks/chip_wires
CHIP_WIRES_CLUSTER ?= build/flow/cluster/results/asap7/cluster/$(CLUSTER_VARIANT)
CHIP_WIRES_REPORTS ?= build/flow/cluster/reports/asap7/cluster/$(CLUSTER_VARIANT)
CHIP_WIRES_SLICE ?= build/flow/slice/results/asap7/slice/base
CHIP_WIRES_CORES ?= 4
CHIP_WIRES_OPENROAD = openroad -python -no_splash -threads $(CHIP_WIRES_CORES) -exit

chip-wires-router: chip-wires-router-cluster chip-wires-router-slice reserved-spacing

chip-wires-router-cluster:
	mkdir -p $(CHIP_WIRES_WORK)
	$(CHIP_WIRES_OPENROAD) scripts/checks/chip_wires_router.py --odb $(CHIP_WIRES_CLUSTER)/6_final.odb --without tfe_slice \
		--report $(CHIP_WIRES_WORK)/router_cluster.rpt > $(CHIP_WIRES_WORK)/router_cluster.log 2>&1
	@grep 'router markers' $(CHIP_WIRES_WORK)/router_cluster.log

chip-wires-router-slice:
	mkdir -p $(CHIP_WIRES_WORK)
	$(CHIP_WIRES_OPENROAD) scripts/checks/chip_wires_router.py --odb $(CHIP_WIRES_SLICE)/6_final.odb \
		--report $(CHIP_WIRES_WORK)/router_slice.rpt > $(CHIP_WIRES_WORK)/router_slice.log 2>&1
	@grep 'router markers' $(CHIP_WIRES_WORK)/router_slice.log

reserved-spacing:
	mkdir -p $(CHIP_WIRES_WORK)
	$(CHIP_WIRES_OPENROAD) scripts/checks/reserved_spacing.py --odb $(CHIP_WIRES_CLUSTER)/6_final.odb \
		> $(CHIP_WIRES_WORK)/reserved_spacing.log 2>&1 || { cat $(CHIP_WIRES_WORK)/reserved_spacing.log; exit 1; }
	@grep 'nets whose rule' $(CHIP_WIRES_WORK)/reserved_spacing.log
	@markers=$$(grep -c 'violation type' $(CHIP_WIRES_REPORTS)/5_route_drc.rpt); \
		echo "router markers at the end of the cluster's detailed route: $${markers:-none read}"; test "$$markers" = 0

chip-wires-drc:
	mkdir -p $(CHIP_WIRES_WORK)
	$(PYTHON_EXE) scripts/checks/chip_wires.py --gds $(CHIP_WIRES_CLUSTER)/6_final.gds --def $(CHIP_WIRES_CLUSTER)/6_final.def \
		--out $(CHIP_WIRES_WORK)/chip_wires.gds --tracks $(CHIP_WIRES_WORK)/reserved_tracks.txt
	signoff run signoff/cluster.toml --only drc -j $(CHIP_WIRES_CORES) -D layout_gds=$(CHIP_WIRES_WORK)/chip_wires.gds \
		--out build/signoff/cluster_chip_wires > $(CHIP_WIRES_WORK)/drc.log 2>&1 || { tail -n 20 $(CHIP_WIRES_WORK)/drc.log; exit 1; }
	@tail -n 3 $(CHIP_WIRES_WORK)/drc.log
	@grep -q '^SIGNOFF PARTIAL' $(CHIP_WIRES_WORK)/drc.log


# WHOLE BUILD AND SIGN-OFF
# Both levels from synthesis to GDS with their ECO rounds, sign-off at both levels, the own checks on the
# final databases, and a summary line per level and check (scripts/signoff.sh).
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/sim build/flow build/signoff build/ci build/checks

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
NUM_CORES ?= 8
PYTHON ?= python3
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
	checks scan-shift flat-timing reset-x-final checks-bad handoff handoff-check hold-trace signoff clean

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

# HAND-OFF
# Views of the last complete build of each level, the cluster's named by its variant: eco, the metal-only ECO
# on the release-1.0 build (eco/cluster), since release 1.1
HANDOFF_DIR ?= build/handoff
HANDOFF_SLICE ?= build/flow/slice/results/asap7/slice/base
HANDOFF_SLICE_VIEWS ?= build/flow/slice/views
HANDOFF_SLICE_SCAN ?= build/flow/slice/scan_chains.txt
CLUSTER_VARIANT ?= eco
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

# WHOLE BUILD AND SIGN-OFF
# Both levels from synthesis to GDS with their ECO rounds, sign-off at both levels, the own checks on the
# final databases, and a summary line per level and check (scripts/signoff.sh).
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf build/sim build/flow build/signoff build/ci build/checks

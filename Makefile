FLOW_HOME ?= /opt/orfs/flow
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
	checks scan-shift flat-timing reset-x-final checks-bad signoff clean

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
		--spef '$(FLAT_CLUSTER_SPEF)' --block 'u_slice*=$(FLAT_SLICE_SPEF)' \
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

clean:
	rm -rf build/sim build/flow build/signoff build/ci build/checks

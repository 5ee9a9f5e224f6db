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
	checks signoff clean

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

clean:
	rm -rf build/sim build/flow build/signoff build/ci build/checks

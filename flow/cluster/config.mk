export TFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = tfe_cluster
export DESIGN_NICKNAME = cluster
export WORK_HOME = $(TFE_ROOT)/build/flow/cluster
export FLOW_VARIANT ?= base

# SOURCES
# The slice is read as its abstract: the Liberty view gives the module, so no slice source is read.
export VERILOG_FILES = $(TFE_ROOT)/rtl/common/tfe_pkg.sv \
	$(filter-out %/tfe_pkg.sv,$(sort $(wildcard $(TFE_ROOT)/rtl/common/*.sv))) \
	$(sort $(wildcard $(TFE_ROOT)/rtl/spine/*.sv))
export SDC_FILE = $(TFE_ROOT)/constraints/cluster.sdc
export TFE_SDC = $(SDC_FILE)

SLICE_ABSTRACT ?= $(TFE_ROOT)/build/flow/slice/abstract
export ADDITIONAL_LEFS = $(SLICE_ABSTRACT)/tfe_slice.lef
export ADDITIONAL_LIBS = $(SLICE_ABSTRACT)/tfe_slice_slow.lib

# The CI variant synthesizes before any slice is placed, so the slice's own RTL gives its ports and its
# body is left a black box. The netlist is the same as with the abstract. The body is still parsed, so every
# module below it, the SRAM models too, must be read.
ifeq ($(FLOW_VARIANT),ci)
export VERILOG_FILES += $(TFE_ROOT)/models/sram/sram_fault_pkg.sv \
	$(sort $(wildcard $(TFE_ROOT)/rtl/slice/*.sv)) \
	$(filter-out %/sram_fault_pkg.sv,$(sort $(wildcard $(TFE_ROOT)/models/sram/*.sv)))
export SYNTH_BLACKBOXES = tfe_slice
export ADDITIONAL_LEFS =
export ADDITIONAL_LIBS =
endif

# STAGE SETUP
export LAYER_PARASITICS_FILE = $(TFE_ROOT)/flow/scripts/stage_setup.tcl

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/tfe_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/tfe_slice_fast.lib
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# FLOORPLAN
-include $(TFE_ROOT)/flow/cluster/floorplan.mk
export FOOTPRINT_TCL = $(TFE_ROOT)/flow/cluster/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(TFE_ROOT)/flow/cluster/pdn.tcl
export POST_FLOORPLAN_TCL = $(TFE_ROOT)/flow/scripts/scan_swap.tcl
export POST_PDN_TCL = $(TFE_ROOT)/flow/cluster/post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# SCAN
# The two reset synchronizers stay off the chains, since test_mode bypasses them.
export TFE_SCAN_EXCLUDE = u_reset_sync_core.* u_reset_sync_apb.*
export TFE_SCAN_DOMAINS = clk 48 11 pclk 59 1
export TFE_SCAN_CHAIN_LIMIT = 800
export TFE_SCAN_RECORD = $(WORK_HOME)/scan_chains.txt

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(TFE_ROOT)/flow/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TFE_ROOT)/flow/scripts/supply_check.tcl

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

export TFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = tfe_slice
export DESIGN_NICKNAME = slice
export WORK_HOME = $(TFE_ROOT)/build/flow/slice
export FLOW_VARIANT ?= base

# SOURCES
TFE_RTL_FILES ?= $(TFE_ROOT)/rtl/common/tfe_pkg.sv \
	$(filter-out %/tfe_pkg.sv,$(sort $(wildcard $(TFE_ROOT)/rtl/common/*.sv))) \
	$(sort $(wildcard $(TFE_ROOT)/rtl/slice/*.sv))
export VERILOG_FILES = $(TFE_RTL_FILES)
export SDC_FILE = $(TFE_ROOT)/constraints/slice.sdc
export TFE_SDC = $(SDC_FILE)

SRAM_NAMES = fakeram7_128x64 fakeram7_64x256 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)

# STAGE SETUP
export LAYER_PARASITICS_FILE = $(TFE_ROOT)/flow/scripts/stage_setup.tcl

# CORNERS
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT RVT SLVT

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# FLOORPLAN
TFE_FLOORPLAN ?= $(TFE_ROOT)/flow/slice
-include $(TFE_FLOORPLAN)/floorplan.mk
export FOOTPRINT_TCL = $(TFE_FLOORPLAN)/floorplan.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TFE_ROOT)/flow/slice/pdn.tcl
export POST_FLOORPLAN_TCL = $(TFE_ROOT)/flow/scripts/scan_swap.tcl
export POST_PDN_TCL = $(TFE_ROOT)/flow/scripts/post_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(TFE_ROOT)/flow/scripts/post_global_place.tcl
export TFE_SCAN_CHAINS = 12
export TFE_SCAN_DOMAINS = clk 0 12
export TFE_SCAN_CHAIN_LIMIT = 800
export TFE_SCAN_RECORD = $(WORK_HOME)/scan_chains.txt
export POST_DETAIL_PLACE_TCL = $(TFE_ROOT)/flow/scripts/supply_check.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(TFE_ROOT)/flow/scripts/place_no_hold.tcl

# TIMING REPAIR
# The slice's views are exact at its edges, so hold needs no margin for the cluster. The 5 ps cover the
# step from global-route wires to extracted ones (runs/r17).
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100
# Design repair keeps slew 20% under the limit: in the r05 slice, three long nets read under 300 ps on
# global-route wires and 300 to 351 ps once routed (limit 320).
export SLEW_MARGIN = 20

# CLOCK TREE
# The tree builder takes the 50 clock gates as macro sinks and pads the free-running registers with delay
# buffers to meet their branches (7 to 833 registers each). The tree's own repair is skipped: the port
# budgets follow the tree, so cts_repair.tcl reads the constraints again first and then repairs.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -buf_list BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TFE_ROOT)/flow/scripts/cts_macro_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TFE_ROOT)/flow/scripts/cts_repair.tcl

# scan_en reaches the clock gates ahead of the budgets' reference register, and a report_checks -from
# the inputs then never ends, so the stock metrics reports are skipped.
export SKIP_REPORT_METRICS = 1

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4

# FINISHING
# The fakeregfile has no layout of its own.
export GDS_ALLOW_EMPTY = fake.*
export POST_FINAL_REPORT_TCL = $(TFE_ROOT)/flow/scripts/route_final_timing.tcl

# ECO
# The routed repair works on extracted wires, with a few ps kept for the second extraction.
export TFE_ECO_SETUP_MARGIN ?= 8

export TFE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM = asap7
export DESIGN_NAME = tfe_cluster
export DESIGN_NICKNAME = cluster
export WORK_HOME = $(TFE_ROOT)/build/flow/cluster
export FLOW_VARIANT ?= base

# SOURCES
# The slice is read as its views (LEF, one Liberty a corner, GDS): the Liberty view gives the module, so no
# slice source is read. SLICE_VIEWS names the folder, the routed slice's hand-off views by default, or the
# early abstract while the slice is not yet routed.
export VERILOG_FILES = $(TFE_ROOT)/rtl/common/tfe_pkg.sv \
	$(filter-out %/tfe_pkg.sv,$(sort $(wildcard $(TFE_ROOT)/rtl/common/*.sv))) \
	$(sort $(wildcard $(TFE_ROOT)/rtl/spine/*.sv))
export SDC_FILE = $(TFE_ROOT)/constraints/cluster.sdc
export TFE_SDC = $(SDC_FILE)

SLICE_VIEWS ?= $(TFE_ROOT)/build/flow/slice/views
export TFE_SLICE_VIEWS = $(SLICE_VIEWS)
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/tfe_slice.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/tfe_slice_slow.lib
export ADDITIONAL_GDS = $(SLICE_VIEWS)/tfe_slice.gds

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
export ADDITIONAL_GDS =
endif

# STAGE SETUP
export LAYER_PARASITICS_FILE = $(TFE_ROOT)/flow/scripts/stage_setup.tcl

# CORNERS
export CORNER = WC
export CORNERS = slow fast
# A slice view holds one clock-to-output table an arc, from the late analysis or, in its _min companion, the
# early one, which runs 7 to 17 ps shorter. The fast corner, where hold binds, reads the early view.
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_VIEWS)/tfe_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(firstword $(wildcard $(SLICE_VIEWS)/tfe_slice_fast_min.lib) \
	$(SLICE_VIEWS)/tfe_slice_fast.lib)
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
# One record a variant, beside its databases
export TFE_SCAN_RECORD = $(WORK_HOME)/results/asap7/cluster/$(FLOW_VARIANT)/scan_chains.txt

# PLACEMENT
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(TFE_ROOT)/flow/scripts/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(TFE_ROOT)/flow/scripts/supply_check.tcl

# TIMING REPAIR
export SETUP_SLACK_MARGIN = 0
# Hold keeps 5 ps, as the slice does, now that the slices' views are exact (runs/r18).
export HOLD_SLACK_MARGIN = 5
export TNS_END_PERCENT = 100
# Design repair keeps slew 20% under the limit, as in the slice, whose long nets rose by up to 17% from
# global-route wires to routed ones (r05).
export SLEW_MARGIN = 20

# CLOCK TREE
# The tree builder takes the spine's 101 clock gates as macro sinks. Clusters of at most 4 gates within 20 um
# narrowed the spread of the gated branches at SS from 100 to 80 ps. The tree's own repair is skipped: the
# port budgets follow the tree, so cts_repair.tcl reads the constraints again first and then repairs. The
# port buffers are checked before the tree, after its repair and before global routing.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 4 -macro_clustering_max_diameter 20 \
	-buf_list BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TFE_ROOT)/flow/cluster/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TFE_ROOT)/flow/cluster/cts_repair.tcl

# scan_en reaches the clock gates ahead of the budgets' reference register, and a report_checks -from
# the inputs then never ends, so the stock metrics reports are skipped.
export SKIP_REPORT_METRICS = 1

# ROUTING
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(TFE_ROOT)/flow/cluster/grt_setup.tcl
# In r07 the detailed route reached 2 violations at its seventh iteration and kept them through the stubborn
# iterations after it. The route stops at iteration 24, and what is left is mended on the routed database.
export DETAILED_ROUTE_END_ITERATION = 24

# FINISHING
export PRE_FINAL_REPORT_TCL = $(TFE_ROOT)/flow/cluster/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(TFE_ROOT)/flow/scripts/route_final_timing.tcl
export GDS_ALLOW_EMPTY = fake.*

# ECO
# The routed repair works on extracted wires, with a few ps kept for the second extraction.
export TFE_ECO_SETUP_MARGIN ?= 8
# The port-skew round aims at 45% of the limit (20.1 ps at 1.12 GHz), below release 1.1's 21.6 ps (runs/r18).
export TFE_PORT_SKEW_TARGET = 0.45

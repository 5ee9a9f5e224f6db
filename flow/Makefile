FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD = openroad -no_init -no_splash -threads $(NUM_CORES) -exit
export FLOW_HOME
export TFE_ROOT := $(ROOT)

# The platform overwrites DONT_USE_CELLS, so it is given on make's command line.
# DFFHQx4 is barred because it has no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = env TMPDIR=/tmp $(MAKE) -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

# SLICE
SLICE = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/slice/config.mk
SLICE_BUILD = $(ROOT)/build/flow/slice
SLICE_RESULTS = $(SLICE_BUILD)/results/asap7/slice/base
SLICE_REPORTS = $(SLICE_BUILD)/reports/asap7/slice/base
SLICE_PLACED = $(SLICE_BUILD)/ci/slice_placed.odb

.PHONY: slice-synth slice-floorplan-plan slice-floorplan slice-place slice-repair slice-timing slice-ci slice-check slice-constraints \
	slice-abstract slice-image slice-clean slice-cts slice-grt slice-route slice-eco slice-skew-eco slice-pins slice-final slice-gds slice-views slice-grt-views slice-routed-image slice-check-final

slice-synth:
	$(SLICE) synth

# Sizes the outline from the synthesized area; the result is committed with its generator.
slice-floorplan-plan:
	python3 $(FLOW_DIR)/floorplan/slice_floorplan.py --report $(SLICE_REPORTS)/synth_stat.txt \
		--netlist $(SLICE_RESULTS)/1_2_yosys.v $(if $(GROWTH),--growth $(GROWTH))

slice-floorplan:
	$(SLICE) clean_floorplan
	$(SLICE) floorplan

slice-place:
	$(SLICE) clean_place
	$(SLICE) place_repair_timing

# Timing repair on the placement that slice-ci left.
slice-repair:
	$(SLICE) place_repair_timing

# Placed timing, one corner a session, in func mode.
slice-timing:
	mkdir -p $(SLICE_BUILD)/timing
	for corner in slow fast; do \
		TFE_CORNER=$$corner TFE_SDC_MODE=func TFE_CHECK_ODB=$(TFE_CHECK_ODB) TFE_SDC=$(ROOT)/constraints/slice.sdc \
			$(OPENROAD) $(FLOW_DIR)/scripts/report_timing.tcl > $(SLICE_BUILD)/timing/$$corner.log 2>&1 || exit 1; \
	done

# CI: clean synthesis through detailed placement, then the constraint, floorplan and scan checks.
slice-ci: slice-clean
	$(SLICE) place
	mkdir -p $(dir $(SLICE_PLACED))
	cp $(SLICE_RESULTS)/3_place.odb $(SLICE_PLACED)
	$(MAKE) -f $(FLOW_DIR)/Makefile slice-constraints slice-check TFE_CHECK_ODB=$(SLICE_PLACED)

TFE_CHECK_ODB ?= $(SLICE_RESULTS)/3_6_place_repair_timing.odb

# Every mode in a session of its own; a name that matches nothing or any check_setup finding fails.
slice-constraints:
	@mkdir -p $(SLICE_BUILD)/ci
	@for mode in func bist shift flow; do \
		log=$(SLICE_BUILD)/ci/constraints_$$mode.log; \
		TFE_SDC_MODE=$$mode TFE_CORNER=slow TFE_CHECK_ODB=$(TFE_CHECK_ODB) TFE_SDC=$(ROOT)/constraints/slice.sdc \
			$(OPENROAD) $(FLOW_DIR)/scripts/ci_constraints.tcl > $$log 2>&1 || { echo "slice constraints: $$mode does not load, see $$log"; exit 1; }; \
		if grep -E "not found|matches no|Warning: There (is|are)|UNCONSTRAINED|\[ERROR" $$log; then \
			echo "slice constraints: $$mode fails, see $$log"; exit 1; \
		fi; \
		echo "slice constraints: $$mode clean, $$(grep -o 'held clock gates: [0-9]*' $$log)"; \
	done

# The tree starts from the repaired placement, which therefore stands in as the placement result.
slice-cts:
	cp $(SLICE_RESULTS)/3_6_place_repair_timing.odb $(SLICE_RESULTS)/3_place.odb
	$(SLICE) clean_cts
	$(SLICE) do-cts

slice-grt:
	$(SLICE) clean_route
	$(SLICE) do-5_1_grt
	mkdir -p $(SLICE_BUILD)/grt_keep
	cp $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_RESULTS)/5_1_grt.sdc $(SLICE_BUILD)/grt_keep/

# Detailed route with antenna repair, then filler cells.
slice-route:
	$(SLICE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO round on the routed database: threshold swaps on extracted wires, for setup and then for hold, then
# fill. The database before the round is kept beside it. Setup keeps 8 ps for the second extraction; a hold
# path that the routing took under 2 ps gets slower thresholds on its drivers, or a faster clock buffer.
SLICE_ECO_SETUP_MARGIN = 8
SLICE_ECO_HOLD_MARGIN = 2
slice-eco:
	cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_before_eco.odb
	$(SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	HOLD_SWAP_NETLIST=$(SLICE_RESULTS)/5_4_eco.v HOLD_SWAP_TOP=tfe_slice HOLD_SWAP_SPEF=$(SLICE_RESULTS)/5_4_eco.spef \
		HOLD_SWAP_LIST=$(SLICE_RESULTS)/5_4_eco_swaps.txt HOLD_SWAP_HOLD_MARGIN=$(SLICE_ECO_HOLD_MARGIN) \
		HOLD_SWAP_SETUP_MARGIN=$(SLICE_ECO_SETUP_MARGIN) TFE_SDC=$(ROOT)/constraints/slice.sdc \
		sta -no_init -no_splash -exit $(FLOW_DIR)/scripts/route_hold_swap.tcl > $(SLICE_BUILD)/logs/asap7/slice/base/5_4_hold_swap.log 2>&1 \
		|| { tail -n 20 $(SLICE_BUILD)/logs/asap7/slice/base/5_4_hold_swap.log; exit 1; }
	grep '^HOLD_SWAP' $(SLICE_BUILD)/logs/asap7/slice/base/5_4_hold_swap.log
	openroad -python -no_splash -exit $(FLOW_DIR)/scripts/route_eco_swap.py --odb $(SLICE_RESULTS)/5_2_route_before_eco.odb \
		--swaps $(SLICE_RESULTS)/5_4_eco_swaps.txt --out $(SLICE_RESULTS)/5_2_route.odb
	$(SLICE) do-5_3_fillcell do-5_route do-5_route.sdc

# Port-skew round on the routed database: clock buffers above late port registers go to SLVT.
slice-skew-eco:
	cp $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_2_route_before_skew_eco.odb
	$(SLICE) run RUN_SCRIPT=$(FLOW_DIR)/scripts/route_skew_eco.tcl RUN_LOG_NAME_STEM=5_5_skew_eco
	openroad -python -no_splash -exit $(FLOW_DIR)/scripts/route_eco_swap.py --odb $(SLICE_RESULTS)/5_2_route_before_skew_eco.odb \
		--swaps $(SLICE_RESULTS)/5_5_skew_eco_swaps.txt --out $(SLICE_RESULTS)/5_2_route.odb
	$(SLICE) do-5_3_fillcell do-5_route do-5_route.sdc

# Supply pins of a database routed before m6_straps.tcl drew them in segments; on a newer one it changes nothing.
slice-pins:
	TFE_PINS_IN=$(SLICE_RESULTS)/5_route.odb TFE_PINS_OUT=$(SLICE_RESULTS)/5_route.odb \
		$(OPENROAD) -log $(SLICE_BUILD)/logs/asap7/slice/base/5_6_pins.log $(FLOW_DIR)/scripts/pin_segments.tcl

slice-final:
	$(SLICE) clean_finish
	$(SLICE) do-finish

slice-gds:
	$(SLICE) do-gds

# Hand-off views of the routed slice: SPEF and LEF, then the timing views, one corner and mode a session.
SLICE_VIEWS = $(SLICE_BUILD)/views

# Each corner comes with the clock transition at the slices' clk pins in the routed r08 cluster, in ps, for
# the views written before the slice is routed (slice-grt-views, slice-abstract).
SLICE_VIEW_CORNERS = slow:96.4 typical:92.0 fast:88.0

# The timing views are exact at the constraints' boundary (input driver, output load), as the cluster's are.
# Each gives a late view and an early one for read_liberty -min: func, which serves BIST too, and shift.
EXACT_LIBERTY = $(ROOT)/scripts/handoff/exact_liberty.tcl
SLICE_VIEW_MODES = func: shift:shift_

slice-views:
	mkdir -p $(SLICE_VIEWS)
	for corner in slow typical fast; do \
		TFE_CORNER=$$corner TFE_VIEWS_ODB=$(SLICE_RESULTS)/6_final.odb TFE_VIEWS_DIR=$(SLICE_VIEWS) \
			$(OPENROAD) -log $(SLICE_VIEWS)/$$corner.log $(FLOW_DIR)/scripts/route_views.tcl || exit 1; \
	done
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_VIEWS)/tfe_slice.v
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_VIEWS)/tfe_slice.gds
	rm -f $(SLICE_VIEWS)/tfe_slice_*.lib
	pids=; \
	for pair in $(SLICE_VIEW_MODES); do \
		mode=$${pair%%:*}; prefix=$${pair#*:}; \
		for corner in slow typical fast; do \
			view=$(SLICE_VIEWS)/tfe_slice_$${prefix}$$corner; \
			HANDOFF_CORNER=$$corner HANDOFF_MODE=$$mode HANDOFF_TOP=tfe_slice HANDOFF_NETLISTS=$(SLICE_VIEWS)/tfe_slice.v \
				HANDOFF_SPEF=$(SLICE_VIEWS)/tfe_slice_$$corner.spef HANDOFF_BLOCKS= HANDOFF_SOURCE_SDC=$(ROOT)/constraints/slice.sdc \
				HANDOFF_OUT=$$view.lib HANDOFF_MIN_OUT=$${view}_min.lib \
				sta -no_init -no_splash -exit $(EXACT_LIBERTY) > $(SLICE_VIEWS)/liberty_$${prefix}$$corner.log 2>&1 & \
			pids="$$pids $$!"; \
		done; \
	done; \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; exit $$status
	for pair in $(SLICE_VIEW_MODES); do \
		for corner in slow typical fast; do \
			view=$(SLICE_VIEWS)/tfe_slice_$${pair#*:}$$corner; \
			for file in $$view.lib $${view}_min.lib; do \
				grep -q '^ *cell ("tfe_slice")' $$file || { echo "slice-views: no cell tfe_slice in $$file"; exit 1; }; \
			done; \
		done; \
	done

# Timing views on the global-route wires (5_1_grt), so that the cluster's clock tree can start while the slice
# is detailed-routed; each corner in its own session.
slice-grt-views:
	mkdir -p $(SLICE_BUILD)/grt_views
	for pair in $(SLICE_VIEW_CORNERS); do \
		corner=$${pair%%:*}; \
		TFE_CORNER=$$corner TFE_CLOCK_TRANSITION=$${pair#*:} TFE_VIEWS_ODB=$(SLICE_BUILD)/grt_keep/5_1_grt.odb \
			TFE_VIEWS_DIR=$(SLICE_BUILD)/grt_views TFE_SDC=$(ROOT)/constraints/slice.sdc \
			$(OPENROAD) -log $(SLICE_BUILD)/grt_views/$$corner.log $(FLOW_DIR)/scripts/grt_views.tcl || exit 1; \
	done

slice-routed-image:
	TFE_IMAGE_ODB=$(SLICE_RESULTS)/6_final.odb TFE_IMAGE_PNG=$(SLICE_BUILD)/slice_routed.png TFE_IMAGE_RESOLUTION=0.15 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(FLOW_DIR)/scripts/route_image.tcl

slice-check:
	openroad -python -no_splash -exit $(FLOW_DIR)/checks/floorplan_check.py --odb $(TFE_CHECK_ODB) \
		--config $(FLOW_DIR)/slice/config.mk --scan $(SLICE_BUILD)/scan_chains.txt $(CHECK_ARGS)

# The floorplan checks on the routed slice
slice-check-final:
	$(MAKE) -f $(FLOW_DIR)/Makefile slice-check TFE_CHECK_ODB=$(SLICE_RESULTS)/6_final.odb CHECK_ARGS=--routed

# Early abstract for the cluster: LEF and one Liberty per corner, each corner in its own session.
slice-abstract:
	mkdir -p $(SLICE_BUILD)/abstract
	for pair in $(filter-out typical:%,$(SLICE_VIEW_CORNERS)); do \
		corner=$${pair%%:*}; \
		TFE_CORNER=$$corner TFE_CLOCK_TRANSITION=$${pair#*:} TFE_ABSTRACT_ODB=$(TFE_CHECK_ODB) TFE_ABSTRACT_DIR=$(SLICE_BUILD)/abstract \
			TFE_SDC=$(ROOT)/constraints/slice.sdc \
			$(OPENROAD) -log $(SLICE_BUILD)/abstract/$$corner.log $(FLOW_DIR)/scripts/abstract.tcl || exit 1; \
	done

slice-image:
	TFE_IMAGE_ODB=$(TFE_CHECK_ODB) TFE_IMAGE_PNG=$(SLICE_BUILD)/slice_placed.png TFE_IMAGE_RESOLUTION=0.1 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(FLOW_DIR)/scripts/layout_image.tcl

slice-clean:
	rm -rf $(SLICE_BUILD)

# CLUSTER
# The slices are read from one folder of views: the routed slice's (slice-views) by default, the early
# abstract (slice-abstract) before the slice is routed, or a kept copy of an earlier slice.
CLUSTER_SLICE_VIEWS ?= $(SLICE_VIEWS)
CLUSTER_VARIANT ?= base
CLUSTER_FLOW = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/cluster/config.mk SLICE_VIEWS=$(CLUSTER_SLICE_VIEWS)
CLUSTER = $(CLUSTER_FLOW) FLOW_VARIANT=$(CLUSTER_VARIANT)
CLUSTER_BUILD = $(ROOT)/build/flow/cluster

.PHONY: cluster-floorplan-plan cluster-synth cluster-floorplan cluster-place cluster-timing cluster-image cluster-ci cluster-clean \
	cluster-cts cluster-grt cluster-route cluster-strap-trim cluster-eco cluster-skew-eco cluster-final cluster-gds cluster-routed-image cluster-check

cluster-floorplan-plan:
	python3 $(FLOW_DIR)/floorplan/cluster_floorplan.py --slice $(CLUSTER_SLICE_VIEWS)/tfe_slice.lef

cluster-synth:
	$(CLUSTER) synth

cluster-floorplan:
	$(CLUSTER) clean_floorplan
	$(CLUSTER) floorplan

cluster-place:
	$(CLUSTER) clean_place
	$(CLUSTER) place_repair_timing

# Placed timing, one corner a session, with the slices timed by their views.
CLUSTER_RESULTS = $(CLUSTER_BUILD)/results/asap7/cluster/$(CLUSTER_VARIANT)
CLUSTER_PLACED ?= $(CLUSTER_RESULTS)/3_6_place_repair_timing.odb

cluster-timing:
	mkdir -p $(CLUSTER_BUILD)/timing
	for corner in slow fast; do \
		TFE_CORNER=$$corner TFE_SDC_MODE=func TFE_CHECK_ODB=$(CLUSTER_PLACED) TFE_SDC=$(ROOT)/constraints/cluster.sdc \
			TFE_BLOCK_LIB_DIR=$(CLUSTER_SLICE_VIEWS) \
			$(OPENROAD) $(FLOW_DIR)/scripts/report_timing.tcl > $(CLUSTER_BUILD)/timing/$$corner.log 2>&1 || exit 1; \
	done

# The tree starts from the repaired placement, which therefore stands in as the placement result.
cluster-cts:
	cp $(CLUSTER_RESULTS)/3_6_place_repair_timing.odb $(CLUSTER_RESULTS)/3_place.odb
	$(CLUSTER) clean_cts
	$(CLUSTER) do-cts

cluster-grt:
	$(CLUSTER) clean_route
	$(CLUSTER) do-5_1_grt

cluster-route:
	$(CLUSTER) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ECO round on the routed database: threshold swaps on extracted wires, then fill.
# The database before the round is kept beside it.
cluster-eco:
	cp $(CLUSTER_RESULTS)/5_2_route.odb $(CLUSTER_RESULTS)/5_2_route_before_eco.odb
	$(CLUSTER) run RUN_SCRIPT=$(FLOW_DIR)/scripts/route_eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	openroad -python -no_splash -exit $(FLOW_DIR)/scripts/route_eco_swap.py --odb $(CLUSTER_RESULTS)/5_2_route_before_eco.odb \
		--swaps $(CLUSTER_RESULTS)/5_4_eco_swaps.txt --out $(CLUSTER_RESULTS)/5_2_route.odb
	$(CLUSTER) do-5_3_fillcell do-5_route do-5_route.sdc

# The core-edge trim of post_pdn.tcl on a routed database whose grid was built before it.
cluster-strap-trim:
	cp $(CLUSTER_RESULTS)/5_2_route.odb $(CLUSTER_RESULTS)/5_2_route_before_trim.odb
	TFE_DB_IN=$(CLUSTER_RESULTS)/5_2_route_before_trim.odb TFE_DB_OUT=$(CLUSTER_RESULTS)/5_2_route.odb \
		TFE_DB_SCRIPT=$(FLOW_DIR)/cluster/strap_trim.tcl $(OPENROAD) $(FLOW_DIR)/scripts/apply_to_db.tcl
	$(CLUSTER) do-5_3_fillcell do-5_route do-5_route.sdc

# Port-skew round on the routed database, as the slice's, after the threshold swaps.
cluster-skew-eco:
	cp $(CLUSTER_RESULTS)/5_2_route.odb $(CLUSTER_RESULTS)/5_2_route_before_skew_eco.odb
	$(CLUSTER) run RUN_SCRIPT=$(FLOW_DIR)/scripts/route_skew_eco.tcl RUN_LOG_NAME_STEM=5_5_skew_eco
	openroad -python -no_splash -exit $(FLOW_DIR)/scripts/route_eco_swap.py --odb $(CLUSTER_RESULTS)/5_2_route_before_skew_eco.odb \
		--swaps $(CLUSTER_RESULTS)/5_5_skew_eco_swaps.txt --out $(CLUSTER_RESULTS)/5_2_route.odb
	$(CLUSTER) do-5_3_fillcell do-5_route do-5_route.sdc

cluster-final:
	$(CLUSTER) clean_finish
	$(CLUSTER) do-finish

# The slice's GDS is merged in as the layout of its four instances.
cluster-gds:
	$(CLUSTER) do-gds

cluster-routed-image:
	TFE_IMAGE_ODB=$(CLUSTER_RESULTS)/6_final.odb TFE_IMAGE_PNG=$(CLUSTER_BUILD)/cluster_routed_full.png TFE_IMAGE_RESOLUTION=0.1 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(FLOW_DIR)/scripts/route_image.tcl
	convert $(CLUSTER_BUILD)/cluster_routed_full.png -resize 900x900 $(CLUSTER_BUILD)/cluster_routed.png
	rm $(CLUSTER_BUILD)/cluster_routed_full.png

# Floorplan, reservation, pin, layer and threshold checks on the final database.
CLUSTER_CHECK_ODB ?= $(CLUSTER_RESULTS)/6_final.odb

cluster-check:
	openroad -python -no_splash -exit $(FLOW_DIR)/checks/cluster_check.py --odb $(CLUSTER_CHECK_ODB) \
		--config $(FLOW_DIR)/cluster/config.mk

# The GUI draws no cell under a few pixels, so the picture is taken at 0.1 um a pixel and scaled down.
cluster-image:
	TFE_IMAGE_ODB=$(CLUSTER_PLACED) TFE_IMAGE_PNG=$(CLUSTER_BUILD)/cluster_placed_full.png TFE_IMAGE_RESOLUTION=0.1 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(FLOW_DIR)/cluster/layout_image.tcl
	convert $(CLUSTER_BUILD)/cluster_placed_full.png -resize 900x900 $(CLUSTER_BUILD)/cluster_placed.png
	rm $(CLUSTER_BUILD)/cluster_placed_full.png

# CI: synthesis of the cluster alone, with the slices as black boxes, for the early sign-off on its netlist.
CLUSTER_CI_NETLIST = $(CLUSTER_BUILD)/results/asap7/cluster/ci/1_2_yosys.v

# Yosys writes a black box instance with its module's default LANES, which netlist readers refuse; the
# slices take no override, so the parameter block is dropped.
cluster-ci:
	$(CLUSTER_FLOW) FLOW_VARIANT=ci clean_synth
	$(CLUSTER_FLOW) FLOW_VARIANT=ci $(CLUSTER_CI_NETLIST)
	perl -0pi -e 's/tfe_slice #\(\n\s*\.LANES\(32.b0*100\)\n\s*\) /tfe_slice /g' $(CLUSTER_CI_NETLIST)
	@if grep -q 'tfe_slice #' $(CLUSTER_CI_NETLIST); then echo "cluster-ci: a slice keeps a parameter"; exit 1; fi
	@echo "cluster netlist: $(CLUSTER_CI_NETLIST)"

cluster-clean:
	rm -rf $(CLUSTER_BUILD)

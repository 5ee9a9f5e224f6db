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
	slice-abstract slice-image slice-clean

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

slice-check:
	openroad -python -no_splash -exit $(FLOW_DIR)/checks/floorplan_check.py --odb $(TFE_CHECK_ODB) \
		--config $(FLOW_DIR)/slice/config.mk --scan $(SLICE_BUILD)/scan_chains.txt

# Early abstract for the cluster: LEF and one Liberty per corner, each corner in its own session.
slice-abstract:
	mkdir -p $(SLICE_BUILD)/abstract
	for corner in slow fast; do \
		TFE_CORNER=$$corner TFE_ABSTRACT_ODB=$(TFE_CHECK_ODB) TFE_ABSTRACT_DIR=$(SLICE_BUILD)/abstract \
			TFE_SDC=$(ROOT)/constraints/slice.sdc \
			$(OPENROAD) -log $(SLICE_BUILD)/abstract/$$corner.log $(FLOW_DIR)/scripts/abstract.tcl || exit 1; \
	done

slice-image:
	TFE_IMAGE_ODB=$(TFE_CHECK_ODB) TFE_IMAGE_PNG=$(SLICE_BUILD)/slice_placed.png TFE_IMAGE_RESOLUTION=0.1 \
		QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit $(FLOW_DIR)/scripts/layout_image.tcl

slice-clean:
	rm -rf $(SLICE_BUILD)

# CLUSTER
# The slices are read as the abstract that slice-abstract writes.
CLUSTER = $(ORFS) DESIGN_CONFIG=$(FLOW_DIR)/cluster/config.mk
CLUSTER_BUILD = $(ROOT)/build/flow/cluster

.PHONY: cluster-floorplan-plan cluster-synth cluster-floorplan cluster-place cluster-clean

cluster-floorplan-plan:
	python3 $(FLOW_DIR)/floorplan/cluster_floorplan.py --slice $(SLICE_BUILD)/abstract/tfe_slice.lef

cluster-synth:
	$(CLUSTER) synth

cluster-floorplan:
	$(CLUSTER) clean_floorplan
	$(CLUSTER) floorplan

cluster-place:
	$(CLUSTER) clean_place
	$(CLUSTER) place

cluster-clean:
	rm -rf $(CLUSTER_BUILD)

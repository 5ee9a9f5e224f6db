SHELL := /bin/bash
ECO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT := $(abspath $(ECO_DIR)/../..)
NUM_CORES ?= 10
PYTHON_EXE ?= python3
OPENROAD = openroad -python -no_splash -threads $(NUM_CORES) -exit

# The released cluster, the ECO's results as a flow variant of their own, and its work folder
RELEASED := $(ROOT)/build/flow/cluster/results/asap7/cluster/final
RESULTS := $(ROOT)/build/flow/cluster/results/asap7/cluster/eco
WORK := $(ROOT)/build/eco/cluster
SLICE := $(ROOT)/build/flow/slice/results/asap7/slice/base
FLOW = $(MAKE) -s -f $(ROOT)/flow/Makefile NUM_CORES=$(NUM_CORES) CLUSTER_VARIANT=eco


.PHONY: all rule final config-check chip-wires chip-wires-drc chip-wires-drc-release chip-wires-drc-eco \
	chip-wires-router chip-wires-router-release chip-wires-router-eco chip-wires-router-slice

all: rule final

# RULE
# The released final database is the start. The tree net whose non-default rule can't be met beside a
# reserved track is found there (the check fails on it), gets a rule with M6's own spacing, and the result is
# checked again. It stands as the variant's filled database, so that the flow's own final report and GDS
# steps take it from there. The scan record goes with it unchanged.
rule:
	rm -rf $(RESULTS) $(WORK)
	mkdir -p $(RESULTS) $(WORK)
	! $(OPENROAD) $(ECO_DIR)/reserved_spacing.py --start $(RELEASED)/6_final.odb > $(WORK)/rule_release_1.0.log 2>&1
	grep -q 'nets whose rule asks more M6 spacing than a reserved track leaves: [1-9]' $(WORK)/rule_release_1.0.log
	$(OPENROAD) $(ECO_DIR)/reserved_spacing.py --start $(RELEASED)/6_final.odb --out $(RESULTS)/6_1_fill.odb \
		2>&1 | tee $(WORK)/rule.log; test $${PIPESTATUS[0]} -eq 0
	$(OPENROAD) $(ECO_DIR)/reserved_spacing.py --start $(RESULTS)/6_1_fill.odb 2>&1 | tee $(WORK)/rule_check.log; \
		test $${PIPESTATUS[0]} -eq 0
	cp $(RELEASED)/6_final.sdc $(RESULTS)/6_1_fill.sdc
	cp $(RELEASED)/6_final.sdc $(RESULTS)/6_final.sdc
	cp -p $(RELEASED)/scan_chains.txt $(RESULTS)/scan_chains.txt

# FINAL DATABASE AND GDS
# The flow's final report (database, DEF, netlist, SPEF, timing) and the GDS with the slice merged in, by the
# flow's own command line.
final:
	$(FLOW) --eval='eco-final: ; $$(CLUSTER) do-6_report do-gds' eco-final

# The committed configuration must be the one that its generator writes from the release's.
config-check:
	python3 $(ECO_DIR)/signoff_config.py --check

# CHIP WIRES
# A copy of each layout with a minimum-width M6 wire on every reserved track across the cluster, judged by
# sign-off's DRC and by the router's own checker. The release-1.0 layout is judged too, for the record; the
# ECO's must be clean.
CHIP_WIRES_DRC = signoff run signoff/cluster_eco.toml --only drc -j $(NUM_CORES)

chip-wires:
	mkdir -p $(WORK)
	$(PYTHON_EXE) $(ECO_DIR)/chip_wires.py --gds $(RESULTS)/6_final.gds --def $(RESULTS)/6_final.def \
		--out $(WORK)/chip_wires.gds --tracks $(WORK)/reserved_tracks.txt
	$(PYTHON_EXE) $(ECO_DIR)/chip_wires.py --gds $(RELEASED)/6_final.gds --def $(RELEASED)/6_final.def \
		--out $(WORK)/chip_wires_release_1.0.gds

# The copies are judged side by side: make -j2 chip-wires-drc, make -j3 chip-wires-router.
chip-wires-drc: chip-wires-drc-release chip-wires-drc-eco

chip-wires-drc-release: chip-wires
	cd $(ROOT) && $(CHIP_WIRES_DRC) -D layout_gds=build/eco/cluster/chip_wires_release_1.0.gds \
		-D layout_odb=build/flow/cluster/results/asap7/cluster/final/6_final.odb \
		--out build/signoff/cluster_eco_chip_wires_release_1.0 > $(WORK)/chip_wires_drc_release_1.0.log 2>&1 || true
	@grep -q '^SIGNOFF ' $(WORK)/chip_wires_drc_release_1.0.log || \
		{ echo "chip wires: the DRC of the release-1.0 copy did not finish"; exit 1; }
	@tail -n 3 $(WORK)/chip_wires_drc_release_1.0.log

chip-wires-drc-eco: chip-wires
	cd $(ROOT) && $(CHIP_WIRES_DRC) -D layout_gds=build/eco/cluster/chip_wires.gds \
		--out build/signoff/cluster_eco_chip_wires > $(WORK)/chip_wires_drc.log 2>&1
	@tail -n 3 $(WORK)/chip_wires_drc.log
	@grep -q '^SIGNOFF PARTIAL' $(WORK)/chip_wires_drc.log

# The cluster's own metal is checked with the slices left out, and the slice's own layout alone; the slice is
# the same in both releases, and MY keeps every y, so its one check covers all four placements. On the
# release-1.0 layout only the tiles of the two landings that the router marked are checked, for the record.
SPOTS = 116.4,176.0,116.7,192.0

chip-wires-router: chip-wires-router-release chip-wires-router-eco chip-wires-router-slice

chip-wires-router-release:
	mkdir -p $(WORK)
	-$(OPENROAD) $(ECO_DIR)/chip_wires_router.py --odb $(RELEASED)/6_final.odb --without tfe_slice --box $(SPOTS) \
		--report $(WORK)/chip_wires_router_release_1.0.rpt > $(WORK)/chip_wires_router_release_1.0.log 2>&1
	@grep -q 'router markers in' $(WORK)/chip_wires_router_release_1.0.log || \
		{ echo "chip wires: the router check of the release-1.0 copy did not run"; exit 1; }
	@grep 'router markers' $(WORK)/chip_wires_router_release_1.0.log

chip-wires-router-eco:
	mkdir -p $(WORK)
	$(OPENROAD) $(ECO_DIR)/chip_wires_router.py --odb $(RESULTS)/6_final.odb --without tfe_slice \
		--report $(WORK)/chip_wires_router.rpt > $(WORK)/chip_wires_router.log 2>&1
	@grep 'router markers' $(WORK)/chip_wires_router.log

chip-wires-router-slice:
	mkdir -p $(WORK)
	$(OPENROAD) $(ECO_DIR)/chip_wires_router.py --odb $(SLICE)/6_final.odb \
		--report $(WORK)/chip_wires_router_slice.rpt > $(WORK)/chip_wires_router_slice.log 2>&1
	@grep 'router markers' $(WORK)/chip_wires_router_slice.log

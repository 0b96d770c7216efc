# Reticulum-SDU build: ORFS flow for the flat block sdu

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(CURDIR)/build/flow
NUM_CORES ?= 8
MODES = func_a func_b shift

# The platform overwrites DONT_USE_CELLS, so it goes on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(ORFS_ARGS)

RESULTS = $(FLOW_WORK)/results/asap7/sdu/base
REPORTS = $(FLOW_WORK)/reports/asap7/sdu/base
LOGS    = $(FLOW_WORK)/logs/asap7/sdu/base

.PHONY: synth floorplan place check-sdc check-placed timing-placed picture cts route final ci-flow clean-flow

synth:
	$(ORFS) synth

# The stages after synthesis read the copy of the SDC in the results, which
# sources its shared part from the same folder.
$(RESULTS)/sdu_common.sdc: constraints/sdu_common.sdc
	mkdir -p $(RESULTS)
	cp $< $@

# ORFS does not track the outline in config.mk or the plan in setup.tcl, so
# a change of either clears the floorplan and placement.
$(FLOW_WORK)/floorplan.stamp: flow/config.mk flow/setup.tcl
	$(ORFS) clean_floorplan clean_place >/dev/null
	mkdir -p $(FLOW_WORK)
	touch $@

floorplan: synth $(RESULTS)/sdu_common.sdc $(FLOW_WORK)/floorplan.stamp
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

# Each mode's SDC on the placed netlist: a name that matches nothing or an
# unconstrained endpoint fails.
check-sdc: place
	@for mode in $(MODES); do \
		SDU_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_sdc.tcl \
			RUN_LOG_NAME_STEM=check_sdc_$$mode >/dev/null || { echo "check-sdc: $$mode did not run"; exit 1; }; \
		grep -q "check_sdc: $$mode read" $(LOGS)/check_sdc_$$mode.log || { echo "check-sdc: $$mode did not finish"; exit 1; }; \
		if grep -E "not found|^unbound endpoint|^Error" $(LOGS)/check_sdc_$$mode.log | head -20 | grep .; then \
			echo "check-sdc: $$mode FAIL"; exit 1; \
		fi; \
		echo "check-sdc: $$mode PASS"; \
	done

check-placed: place
	openroad -exit -no_splash -threads $(NUM_CORES) flow/check_placed.tcl \
		| tee $(REPORTS)/check_placed.log; exit $${PIPESTATUS[0]}

timing-placed: place
	@for mode in $(MODES); do \
		SDU_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_placed.tcl \
			RUN_LOG_NAME_STEM=timing_placed_$$mode >/dev/null || exit 1; \
		grep -q "timing_placed: $$mode done" $(LOGS)/timing_placed_$$mode.log || { echo "timing-placed: $$mode did not finish"; exit 1; }; \
		grep -E "^(worst slack|tns|cells:)" $(LOGS)/timing_placed_$$mode.log | sed "s/^/$$mode: /"; \
	done

picture: place
	openroad -python -exit flow/picture.py

# Later stages run ORFS's own steps until their scripts land.
cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# CI: synthesis through placement, the constraints, then the placed design
ci-flow: check-sdc check-placed

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

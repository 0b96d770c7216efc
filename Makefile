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

.PHONY: synth floorplan place check-sdc check-placed timing-placed picture cts grt timing-grt route final gds picture-routed ci-flow clean-flow FORCE

synth:
	$(ORFS) synth

# The stages after synthesis read the copy of the SDC in the results, which
# sources its shared part from the same folder.
$(RESULTS)/sdu_common.sdc: constraints/sdu_common.sdc
	mkdir -p $(RESULTS)
	cp $< $@

# ORFS does not track the outline and floorplan settings in config.mk or the
# floorplan's own scripts, so a change of either clears the floorplan and
# placement. The settings file is rewritten only when that section changes,
# so that later stages' settings leave the placement alone.
$(FLOW_WORK)/floorplan.settings: FORCE
	@mkdir -p $(FLOW_WORK)
	@sed -n '/^# floorplan/,/^# placement/p' flow/config.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_WORK)/floorplan.stamp: $(FLOW_WORK)/floorplan.settings flow/setup.tcl flow/floorplan.tcl \
		flow/tapcell.tcl flow/pdn.tcl flow/scan.tcl flow/fence.tcl \
		flow/place_release.tcl flow/spare_cells.tcl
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

# Stages after placement
# Each runs ORFS's steps for its stage on the previous stage's database. The
# stages up to placement are checked only when the placed database is
# missing: ORFS would otherwise synthesize again after any edit of the SDC,
# which the flow reads again after the tree.
$(RESULTS)/3_place.odb:
	$(MAKE) place

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/config.mk flow/clock.tcl flow/clock_repair.tcl \
		flow/clock_balance.tcl flow/scan_stitch.tcl flow/scan_leaf_order.tcl \
		constraints/func_a.sdc constraints/sdu_common.sdc
	$(ORFS) do-cts

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb flow/route.tcl
	$(ORFS) do-5_1_grt

grt: $(RESULTS)/5_1_grt.odb

# Detailed routing starts with flow/route_detail.tcl and the ECO of
# flow/eco.tcl, which repairs with the slow corner alone loaded, and ends
# with the marker check of flow/route_check.tcl.
$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb flow/route_detail.tcl flow/eco.tcl flow/route_check.tcl
	$(ORFS) do-5_2_route CORNERS=slow PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/route_detail.tcl
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

route: $(RESULTS)/5_route.odb

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb flow/final.tcl
	$(ORFS) do-finish

final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

gds: $(RESULTS)/6_final.gds

# Each mode at each corner on the globally routed database, one corner a session
timing-grt: $(RESULTS)/5_1_grt.odb
	@for mode in $(MODES); do for corner in slow fast; do \
		SDU_MODE=$$mode SDU_CORNER=$$corner SDU_STAGE=5_1_grt $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/timing_stage.tcl \
			RUN_LOG_NAME_STEM=timing_grt_$${mode}_$$corner >/dev/null || exit 1; \
		grep -q "timing_stage: $$mode $$corner done" $(LOGS)/timing_grt_$${mode}_$$corner.log || { echo "timing-grt: $$mode $$corner did not finish"; exit 1; }; \
		grep -E "^(worst slack|tns)" $(LOGS)/timing_grt_$${mode}_$$corner.log | sed "s/^/$$mode $$corner: /"; \
	done; done

picture-routed: $(RESULTS)/6_final.odb
	openroad -python -exit flow/picture.py $(RESULTS)/6_final.odb runs/sdu_routed.png

# CI: synthesis through placement, the constraints, then the placed design
ci-flow: check-sdc check-placed

clean-flow:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects

# verification and project checks
.PHONY: ci test cases check-cases check-xprop check-vt check-clock check-scan check-scan-placed check-scan-faults

# regenerate the bench cases from the reference model
cases:
	python3 model/gen_cases.py

# the committed cases and tables must be what their generators give
check-cases:
	for generator in gen/*.py; do python3 $$generator --check || exit 1; done
	rm -rf build/ci/cases
	mkdir -p build/ci/cases
	python3 model/gen_cases.py --out build/ci/cases >/dev/null
	diff -r -q tests/cases build/ci/cases --exclude=README

test:
	signoff run signoff/sdu.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/function

# This release's bench on release 1.2's RTL, extracted from git with its
# patch: the runs of the three release 1.3 fixes must fail there.
.PHONY: bench-release12
bench-release12:
	scripts/bench_release12.sh build/bench-release12 $(NUM_CORES)

check-xprop:
	tests/xcheck/run_xcheck.sh

check-vt: place
	SDU_ODB=$(RESULTS)/3_place.odb timeout 900 openroad -exit -no_splash -threads 4 scripts/vt_share.tcl

check-clock:
	scripts/clock_tree.sh $(RESULTS)/4_cts.odb

check-scan:
	SDU_ODB=$(RESULTS)/6_final.odb timeout 900 openroad -exit -no_splash -threads 4 scripts/scan_chains.tcl

# scan chains stitched in memory on the placed database
check-scan-placed: place
	SDU_ODB=$(RESULTS)/3_place.odb timeout 300 openroad -exit -no_splash -threads 1 scripts/scan_placed.tcl

# hand-off views
# Every view is written again from the final database as it stands, into
# build/views/out (make -j3 views), and never runs the flow. The committed
# copies in views/ are compared with these by the sign-off's rebuilt check.
# VIEWS_SDC can name another folder of the mode SDCs.
.PHONY: views check-views
VIEWS_FROM ?= $(RESULTS)
VIEWS_OUT  ?= build/views/out
VIEWS_SDC  ?= constraints
VIEW_CASES = $(foreach mode,$(MODES),$(mode)_ss $(mode)_ff)
VIEW_FILES = $(VIEWS_OUT)/sdu.lef $(VIEWS_OUT)/pins.rst $(VIEWS_OUT)/sdu_pg.v \
	$(foreach case,$(VIEW_CASES),$(VIEWS_OUT)/sdu_$(case).lib $(VIEWS_OUT)/sdu_$(case).sdc)
VIEW_LIBS_ss = $(shell $(ORFS) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES: //')
VIEW_LIBS_ff = $(shell $(ORFS) print-FAST_LIB_FILES | sed 's/^FAST_LIB_FILES: //')
VIEW_TECH_LEFS = $(shell $(ORFS) print-TECH_LEF print-SC_LEF | sed 's/^[A-Z_]*: //')
view_corner = $(lastword $(subst _, ,$*))
VIEW_SESSION = SDU_ODB=$(VIEWS_FROM)/6_final.odb SDU_SPEF=$(VIEWS_FROM)/6_final.spef \
	SDU_SDC_DIR=$(VIEWS_SDC) SDU_OUT=$(VIEWS_OUT) SDU_CORNER=$(view_corner) \
	SDU_MODE=$(patsubst %_$(view_corner),%,$*) SDU_LIBS="$(VIEW_LIBS_$(view_corner))"

views: $(VIEW_FILES)

$(VIEW_FILES): FORCE

$(VIEWS_OUT)/sdu.lef:
	@mkdir -p $(VIEWS_OUT)/work
	SDU_ODB=$(VIEWS_FROM)/6_final.odb SDU_OUT=$(VIEWS_OUT) openroad -exit -no_splash -threads 1 flow/views_lef.tcl \
		> $(VIEWS_OUT)/work/lef.log 2>&1 && grep -q '^views_lef: sdu.lef written' $(VIEWS_OUT)/work/lef.log \
		|| { tail -5 $(VIEWS_OUT)/work/lef.log; rm -f $@; exit 1; }

# the netlists, built and not committed
$(VIEWS_OUT)/sdu_pg.v:
	@mkdir -p $(VIEWS_OUT)/work
	SDU_ODB=$(VIEWS_FROM)/6_final.odb SDU_OUT=$(VIEWS_OUT) openroad -exit -no_splash -threads 1 flow/views_netlist.tcl \
		> $(VIEWS_OUT)/work/netlist.log 2>&1 && grep -q '^views_netlist: sdu.v and sdu_pg.v written' $(VIEWS_OUT)/work/netlist.log \
		|| { tail -5 $(VIEWS_OUT)/work/netlist.log; rm -f $@; exit 1; }

$(VIEWS_OUT)/pins.rst:
	@mkdir -p $(VIEWS_OUT)
	python3 scripts/pin_table.py $(VIEWS_FROM)/6_final.def --out $@

$(VIEWS_OUT)/sdu_%.lib:
	@mkdir -p $(VIEWS_OUT)/work
	$(VIEW_SESSION) openroad -exit -no_splash -threads 1 flow/views_liberty.tcl \
		> $(VIEWS_OUT)/work/liberty_$*.log 2>&1 && grep -q '^views_liberty: sdu_$* written' $(VIEWS_OUT)/work/liberty_$*.log \
		|| { tail -5 $(VIEWS_OUT)/work/liberty_$*.log; rm -f $@; exit 1; }

$(VIEWS_OUT)/sdu_%.sdc:
	@mkdir -p $(VIEWS_OUT)/work
	$(VIEW_SESSION) openroad -exit -no_splash -threads 1 flow/views_sdc.tcl \
		> $(VIEWS_OUT)/work/sdc_$*.log 2>&1 && grep -q '^views_sdc: sdu_$*.sdc written' $(VIEWS_OUT)/work/sdc_$*.log \
		|| { tail -5 $(VIEWS_OUT)/work/sdc_$*.log; rm -f $@; exit 1; }

# After make views: the views read back in a small top, the standalone SDCs
# against the project's, and three broken views (Liberty, LEF and SDC) that
# must fail. VIEWS_DIR=views tests the committed copies.
VIEWS_DIR ?= $(VIEWS_OUT)
check-views:
	SLOW_LIBS="$(VIEW_LIBS_ss)" FAST_LIBS="$(VIEW_LIBS_ff)" TECH_LEFS="$(VIEW_TECH_LEFS)" \
		SDU_ODB=$(VIEWS_FROM)/6_final.odb SDU_SPEF=$(VIEWS_FROM)/6_final.spef \
		tests/views/run_views_test.sh $(VIEWS_DIR) $(VIEWS_OUT)

# known-risk analyses of the final database, with the figures of a sign-off run
.PHONY: risks
SIGNOFF_OUT ?= build/signoff/sdu
risks:
	scripts/risk_report.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(SIGNOFF_OUT)

# the project's checks on the final database
.PHONY: signoff check-vt-final check-clock-final scan-shift

check-vt-final: gds
	SDU_ODB=$(RESULTS)/6_final.odb timeout 900 openroad -exit -no_splash -threads 4 scripts/vt_share.tcl

check-clock-final: gds
	mkdir -p build/checks
	scripts/clock_tree.sh $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef | tee build/checks/clock_tree.txt; \
		exit $${PIPESTATUS[0]}

scan-shift: gds
	tests/scan/run_scan_shift.sh $(RESULTS)/6_final.odb $(LOGS)/4_1_cts.log

# each scan check on faulty copies of the databases
check-scan-faults: gds
	tests/scan/run_scan_faults.sh $(RESULTS)/6_final.odb $(RESULTS)/3_place.odb $(LOGS)/4_1_cts.log

# The whole sign-off from a clean checkout: the flow to GDS, the command on
# every check, then the project's own checks and the bench on release 1.2's
# RTL; every part runs and any miss fails.
signoff: gds
	status=0; \
	$(MAKE) --no-print-directory -j3 views || status=1; \
	signoff run signoff/sdu.toml -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory -k check-xprop check-vt-final check-clock-final check-scan scan-shift check-scan-faults check-views bench-release12 || status=1; \
	exit $$status

# the README's test command
ci:
	scripts/ci.sh

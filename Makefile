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
# every check, then the project's own checks, for release 1.1 and then for the
# ECO of release 1.2; every part runs and any miss fails.
signoff: gds
	status=0; \
	$(MAKE) --no-print-directory -j3 views || status=1; \
	signoff run signoff/sdu.toml -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory -k check-xprop check-vt-final check-clock-final check-scan scan-shift check-scan-faults check-views || status=1; \
	$(MAKE) --no-print-directory -j2 eco-synth eco-final || status=1; \
	$(MAKE) --no-print-directory -k eco-timing eco-compare eco-views || status=1; \
	signoff run signoff/sdu_eco.toml -j $(NUM_CORES) || status=1; \
	$(MAKE) --no-print-directory -k eco-check-cases eco-checks eco-bench-release11 || status=1; \
	exit $$status

# Release 1.2: spectra saturated to [-7, 7] as a metal-only ECO on release
# 1.1's final database. eco/release-1.2.patch holds the RTL, model, cases and
# bench of release 1.2 and is applied to a copy of the tree; the tree itself
# stays release 1.1.
.PHONY: eco eco-tree eco-synth eco-route eco-final eco-timing eco-compare eco-views eco-picture \
	eco-check-cases eco-checks eco-bench-release11 eco-splice-bad eco-signoff
ECO_DIR      = build/eco
ECO_TREE     = $(ECO_DIR)/tree
ECO_RESULTS  = $(FLOW_WORK)/results/asap7/sdu/eco
ECO_WORK     = $(ECO_DIR)/work
ECO_SYNTH    = $(ECO_DIR)/synth/results/asap7/sdu/base/1_2_yosys.v
# The ECO routes with one thread, so that each run routes alike.
ECO_THREADS  = 1
# four parts of four bit nets and four gate outputs, and the tie nets of at
# most four spare groups
ECO_NETS_MAX = 36
ECO_SESSION = SDU_ECO_OUT=$(ECO_WORK) SDU_ECO_THREADS=$(ECO_THREADS) \
	TECH_LEF="$(shell $(ORFS) print-TECH_LEF | sed 's/^[A-Z_]*: //')" \
	SC_LEF="$(shell $(ORFS) print-SC_LEF | sed 's/^[A-Z_]*: //')" \
	ADDITIONAL_LEFS="$(shell $(ORFS) print-ADDITIONAL_LEFS | sed 's/^[A-Z_]*: //')"

# the patched copy, and its design descriptions for sign-off
eco-tree:
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	git ls-files -z | xargs -0 tar -cf - | tar -xf - -C $(ECO_TREE)
	patch -d $(ECO_TREE) -p1 -s --no-backup-if-mismatch < eco/release-1.2.patch
	python3 scripts/eco_design.py $(ECO_TREE) --bench-dir $(ECO_DIR)/bench > $(ECO_DIR)/design.json
	python3 scripts/eco_design.py $(ECO_TREE) --bench-dir $(ECO_DIR)/bench --rtl-from-root > $(ECO_DIR)/design_release11.json

# the committed cases of the patched copy are what its generator gives
eco-check-cases: eco-tree
	cd $(ECO_TREE) && python3 model/check_model.py
	rm -rf $(ECO_DIR)/cases
	cd $(ECO_TREE) && python3 model/gen_cases.py --out $(CURDIR)/$(ECO_DIR)/cases >/dev/null
	diff -r -q $(ECO_TREE)/tests/cases $(ECO_DIR)/cases --exclude=README

# the patched RTL's own synthesis, for the equivalence check
eco-synth: eco-tree
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(CURDIR)/$(ECO_DIR)/synth NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' \
		VERILOG_FILES="$$(ls $(CURDIR)/$(ECO_TREE)/rtl/*.sv | sort | tr '\n' ' ')" synth

# Spare gates wired in on release 1.1's final database, the touched nets
# routed with every other net held, and the routes copied back
$(ECO_RESULTS)/6_1_fill.odb: $(RESULTS)/6_final.odb flow/eco_saturation.tcl
	rm -rf $(ECO_WORK) $@
	mkdir -p $(ECO_WORK) $(ECO_RESULTS)
	@start=$$SECONDS; \
	eco_step() { \
		$(ECO_SESSION) SDU_ECO_STEP=$$1 SDU_ECO_START=$(RESULTS)/6_final.odb SDU_ECO_DB=$@ \
			timeout 3600 openroad -exit -no_splash -threads $(ECO_THREADS) flow/eco_saturation.tcl \
			> $(ECO_WORK)/$$1.log 2>&1; \
		if ! grep -q "^eco_saturation: $$1 done" $(ECO_WORK)/$$1.log; then \
			grep -E '^eco_saturation: FAIL|^\[ERROR|^Error' $(ECO_WORK)/$$1.log | head -5; \
			echo "eco: $$1 failed, see $(ECO_WORK)/$$1.log"; return 1; \
		fi; \
		grep -E "^eco_saturation: ($$1 done|.* markers|.* special|.* keep-outs)" $(ECO_WORK)/$$1.log; \
	}; \
	clean=0; \
	for round in 1 2 3; do \
		for step in edit route splice; do \
			eco_step $$step || { rm -f $@; exit 1; }; \
			cp $(ECO_WORK)/$$step.log $(ECO_WORK)/$$step.$$round.log; \
		done; \
		if ! grep -q . $(ECO_WORK)/markers.txt; then clean=1; break; fi; \
		awk '$$6 == "-" {print $$1, $$2, $$3, $$4, $$5}' $(ECO_WORK)/markers.txt >> $(ECO_WORK)/keepouts.txt; \
		awk '$$6 != "-" {print $$6}' $(ECO_WORK)/markers.txt >> $(ECO_WORK)/avoid.txt; \
	done; \
	if [ $$clean -ne 1 ]; then echo "eco: rule markers on the touched nets after three rounds"; rm -f $@; exit 1; fi; \
	echo "eco: edit, route and splice in $$((SECONDS - start)) s, $$round rounds" | tee $(ECO_WORK)/time.txt
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc

eco-route: $(ECO_RESULTS)/6_1_fill.odb

# final report (extraction, netlist, DEF) and GDS of the ECO, as the flow
# writes release 1.1's, then the checksum list of DEF, netlist and SPEF
$(ECO_RESULTS)/6_final.odb: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=eco do-6_report
	mkdir -p $(ECO_DIR)/views/out
	cd $(ECO_RESULTS) && { echo "# SHA-256 of the ECO's final DEF, netlist and SPEF, written by make eco-final"; \
		sha256sum 6_final.def 6_final.v; \
		grep -v '^\*DATE' 6_final.spef | sha256sum | sed 's/-$$/6_final.spef without its *DATE line/'; } \
		> $(CURDIR)/$(ECO_DIR)/views/out/checksums.txt
	cat $(ECO_DIR)/views/out/checksums.txt

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.odb
	$(ORFS) FLOW_VARIANT=eco do-gds

eco-final: $(ECO_RESULTS)/6_final.gds

# slack at the result registers before and after, slew and load at every
# tapped driver and spare gate
eco-timing: $(ECO_RESULTS)/6_final.odb
	SDU_LIBS_SS="$(VIEW_LIBS_ss)" SDU_LIBS_FF="$(VIEW_LIBS_ff)" scripts/eco_timing.sh \
		$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.odb \
		$(ECO_RESULTS)/6_final.spef $(ECO_WORK) $(ECO_DIR)/timing | tee $(ECO_DIR)/timing.txt; \
		exit $${PIPESTATUS[0]}

# only the ECO's nets differ from release 1.1, and no clock net
eco-compare: $(ECO_RESULTS)/6_final.odb
	python3 scripts/eco_compare.py $(RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def \
		$(ECO_WORK)/touched_nets.txt --max-nets $(ECO_NETS_MAX) | tee $(ECO_DIR)/compare.txt; \
		exit $${PIPESTATUS[0]}

# write_timing_model gave the ECO's test_mode arcs in either order from two
# builds of the same database, so the ECO's Liberty views have their arcs
# sorted. Release 1.1's views keep the writer's order, which its committed
# views hold.
eco-views: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -j3 views VIEWS_FROM=$(ECO_RESULTS) VIEWS_OUT=$(ECO_DIR)/views/out
	for file in $(ECO_DIR)/views/out/sdu_*.lib; do python3 scripts/liberty_arc_order.py $$file || exit 1; done

eco: eco-final eco-synth eco-timing eco-compare eco-views

# the ECO's layout with the spare gates in use ringed
eco-picture: $(ECO_RESULTS)/6_final.odb
	openroad -python -exit flow/picture.py $(ECO_RESULTS)/6_final.odb runs/sdu_eco.png eco

# the project's checks on the ECO's database; its clock figures must equal
# release 1.1's, since no clock net changes
eco-checks:
	status=0; \
	SDU_CHECK_OUT=$(ECO_DIR)/checks/xcheck tests/xcheck/run_xcheck.sh $(ECO_TREE)/rtl/rotator_lane.sv || status=1; \
	SDU_ODB=$(ECO_RESULTS)/6_final.odb timeout 900 openroad -exit -no_splash -threads 4 scripts/vt_share.tcl || status=1; \
	SDU_CHECK_OUT=$(ECO_DIR)/checks/clock_tree scripts/clock_tree.sh $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef \
		| tee $(ECO_DIR)/checks/clock_tree.txt; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	rows() { grep -E '^func_[ab] +(slow|fast) +clk_' "$$1" | grep -v against; }; \
	if [ "$$(rows build/checks/clock_tree.txt | wc -l)" -eq 8 ] \
		&& diff <(rows build/checks/clock_tree.txt) <(rows $(ECO_DIR)/checks/clock_tree.txt); then \
		echo "eco clock figures: insertion and skew equal to release 1.1's"; \
	else echo "eco clock figures: FAIL, insertion or skew differ from release 1.1's, or a table is missing"; status=1; fi; \
	diff <(grep against build/checks/clock_tree.txt) <(grep against $(ECO_DIR)/checks/clock_tree.txt) \
		&& echo "eco clock offsets: equal to release 1.1's" || echo "eco clock offsets: differ from release 1.1's (not judged)"; \
	SDU_ODB=$(ECO_RESULTS)/6_final.odb timeout 900 openroad -exit -no_splash -threads 4 scripts/scan_chains.tcl || status=1; \
	SDU_SCAN_OUT=$(ECO_DIR)/checks/scan tests/scan/run_scan_shift.sh $(ECO_RESULTS)/6_final.odb $(LOGS)/4_1_cts.log || status=1; \
	SDU_SCAN_OUT=$(ECO_DIR)/checks/scan_faults tests/scan/run_scan_faults.sh $(ECO_RESULTS)/6_final.odb \
		$(RESULTS)/3_place.odb $(LOGS)/4_1_cts.log || status=1; \
	$(MAKE) --no-print-directory check-views VIEWS_FROM=$(ECO_RESULTS) VIEWS_OUT=$(ECO_DIR)/views/out VIEWS_DIR=eco/views || status=1; \
	exit $$status

# The patched bench on release 1.1's RTL and final netlist: it must fail,
# with the directed test symmetric failing on both.
eco-bench-release11: eco-tree
	signoff run signoff/sdu_eco.toml --only bench,gatesim -j $(NUM_CORES) --out $(ECO_DIR)/signoff_release11 \
		-D design=$(ECO_DIR)/design_release11.json -D synth=$(RESULTS)/1_2_yosys.v -D odb=$(RESULTS)/6_final.odb \
		> $(ECO_DIR)/bench_release11.txt; \
	python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
		items = {check + ":" + item["name"]: item["status"] for check in ("bench", "gatesim") for item in checks[check]["items"]}; \
		wanted = ["bench:run/test=symmetric", "gatesim:final/test=symmetric"]; \
		[print(name, items.get(name, "missing")) for name in wanted]; \
		sys.exit(0 if all(items.get(name) == "fail" for name in wanted) else 1)' \
		$(ECO_DIR)/signoff_release11/report.json \
		&& echo "eco-bench-release11: PASS, the release 1.2 bench fails on release 1.1's RTL and final netlist" \
		|| { echo "eco-bench-release11: FAIL, the release 1.2 bench did not fail on release 1.1"; exit 1; }

# The splice's read-back seen failing once: the splice step on the ECO's work
# files as they came out, and on a copy of the router's DEF with one point
# rewritten (tests/eco/splice_bad.sh)
eco-splice-bad: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_SESSION) tests/eco/splice_bad.sh $(ECO_WORK) $(ECO_DIR)/splice_bad | tee $(ECO_DIR)/splice_bad.txt; \
		exit $${PIPESTATUS[0]}

eco-signoff: eco
	signoff run signoff/sdu_eco.toml -j $(NUM_CORES)

# the README's test command
ci:
	scripts/ci.sh

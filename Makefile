# drumlin_rast implementation flow (asap7)
SHELL := /bin/bash
.DELETE_ON_ERROR:
FLOW_DIR := $(CURDIR)/flow
BUILD := $(CURDIR)/build/flow
NUM_CORES := 8

RTL_FILES := $(CURDIR)/rtl/drumlin_pkg.sv $(filter-out %/drumlin_pkg.sv,$(wildcard $(CURDIR)/rtl/*.sv))

# DFFHQx4 has no scan twin, so flops map to DFFHQN. The platform sets this
# list itself, which only the command line overrides.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_DIR=$(FLOW_DIR) RTL_FILES="$(RTL_FILES)" \
	WORK_HOME=$(BUILD) RESULTS_DIR=$(BUILD)/synth LOG_DIR=$(BUILD)/synth/log \
	REPORTS_DIR=$(BUILD)/synth/report OBJECTS_DIR=$(BUILD)/synth/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

# openroad on the stages of one build folder
openroad_at = env FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(1) NUM_CORES=$(NUM_CORES) openroad -no_init -no_splash -exit -threads $(NUM_CORES)
OPENROAD := $(call openroad_at,$(BUILD))

.PHONY: synth floorplan global_place place scan cts route eco final views signoff check-chain-list bumps check-tests check-targets check-chains check-targets-tests clean-flow

synth: $(BUILD)/synth/1_2_yosys.v

$(BUILD)/synth/1_2_yosys.v: $(RTL_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/sdc/func.sdc
	rm -f $(BUILD)/synth/1_*
	mkdir -p $(BUILD)/synth
	$(ORFS) vars
	$(ORFS) $(BUILD)/synth/1_2_yosys.v
	$(OPENROAD) $(FLOW_DIR)/synth_report.tcl > $(BUILD)/synth/synth_report.log 2>&1
	grep '^synth' $(BUILD)/synth/synth_report.log

# Cells, flops, clock gates and area by unit. The flow's netlist is flat, so
# the table comes from a second synthesis of the same RTL and settings that
# keeps every module. ORFS's hierarchical mode runs its first coarse pass
# without SYNTH_ARGS, which recodes state machines despite -nofsm (the lane
# dispatch pointer then fails the workload, as the run record "Gate
# simulation: a state machine recoded by synthesis" found). So every design
# module of the elaborated RTLIL is marked keep_hierarchy instead, and the
# flat path runs with the flow's own settings.
UNITS := $(CURDIR)/build/units
UNITS_ORFS = $(subst $(BUILD),$(UNITS),$(ORFS))

unit-area: $(UNITS)/unit_area.txt

$(UNITS)/unit_area.txt: $(RTL_FILES) $(FLOW_DIR)/config.mk $(FLOW_DIR)/unit_area.py Makefile
	rm -rf $(UNITS) && mkdir -p $(UNITS)
	$(UNITS_ORFS) $(UNITS)/synth/1_1_yosys_canonicalize.rtlil
	sed -i 's/^module \\[A-Za-z_0-9]*\$$drumlin_rast\./attribute \\keep_hierarchy 1\n&/' $(UNITS)/synth/1_1_yosys_canonicalize.rtlil
	grep -q "^attribute .keep_hierarchy" $(UNITS)/synth/1_1_yosys_canonicalize.rtlil
	$(UNITS_ORFS) $(UNIT_SYNTH_ARGS) $(UNITS)/synth/1_2_yosys.v
	python3 $(FLOW_DIR)/unit_area.py --stat $(UNITS)/synth/report/synth_stat.txt > $@.tmp
	mv $@.tmp $@
	cat $@

.PHONY: unit-area

# Power by unit: the bench's workload on the netlist of unit-area, at
# sign-off's power corner. UNIT_POWER_TAG names the run's folder.
UNIT_POWER := $(CURDIR)/build/unit_power
UNIT_POWER_TAG ?= head

unit-power: $(UNITS)/unit_area.txt
	python3 flow/unit_power.py --netlist $(UNITS)/synth/1_2_yosys.v --work $(UNIT_POWER)/$(UNIT_POWER_TAG)

# Release 1.1's RTL through the same synthesis and run, then the two side by side
BEFORE_COMMIT := 6c02077
BEFORE_RTL := $(CURDIR)/build/rtl-1.1

unit-power-compare:
	rm -rf $(BEFORE_RTL) && mkdir -p $(BEFORE_RTL)
	git archive $(BEFORE_COMMIT) rtl | tar -x -C $(BEFORE_RTL)
	$(MAKE) --no-print-directory unit-power UNITS=$(CURDIR)/build/units-1.1 UNIT_POWER_TAG=r1.1 \
	  RTL_FILES="$(BEFORE_RTL)/rtl/drumlin_pkg.sv $$(ls $(BEFORE_RTL)/rtl/*.sv | grep -v /drumlin_pkg.sv | xargs)"
	$(MAKE) --no-print-directory unit-power UNIT_POWER_TAG=r2.0
	cat $(CURDIR)/build/units-1.1/unit_area.txt $(UNITS)/unit_area.txt
	python3 flow/unit_power.py --compare $(UNIT_POWER)/r1.1/units.json $(UNIT_POWER)/r2.0/units.json --labels 1.1 2.0

# Sign-off's instance power of a routed design by unit, with the final
# netlist for the connectivity of the cells that carry no unit in their names
ROUTED_NETLIST ?= $(BUILD)/final/final.v
SIGNOFF_INSTANCES ?= $(CURDIR)/build/signoff/drumlin_rast/power/instances.tsv

unit-power-routed: $(UNITS)/unit_area.txt
	python3 flow/unit_power.py --netlist $(ROUTED_NETLIST) --instances $(SIGNOFF_INSTANCES) --stat $(UNITS)/synth/report/synth_stat.txt --work $(UNIT_POWER)/routed

# The routed mode on the synthesized flat netlist with a stand-in instance
# file, then each mode on a broken input: an instance line with a field
# missing, and a netlist cut short.
TEST_NETLIST := $(BUILD)/synth/1_2_yosys.v
UNIT_POWER_TESTS := $(UNIT_POWER)/tests

unit-power-test: $(UNITS)/unit_area.txt $(TEST_NETLIST)
	mkdir -p $(UNIT_POWER_TESTS)
	python3 flow/unit_power.py --netlist $(TEST_NETLIST) --write-test-instances $(UNIT_POWER_TESTS)/instances.tsv
	python3 flow/unit_power.py --netlist $(TEST_NETLIST) --instances $(UNIT_POWER_TESTS)/instances.tsv --stat $(UNITS)/synth/report/synth_stat.txt \
	  --work $(UNIT_POWER_TESTS)/flat 2>&1 | tee $(UNIT_POWER_TESTS)/flat.log; exit $${PIPESTATUS[0]}
	awk -F'\t' 'NR == 500 {NF = 5} 1' OFS='\t' $(UNIT_POWER_TESTS)/instances.tsv > $(UNIT_POWER_TESTS)/instances_cut.tsv
	head -n -1 $(UNITS)/synth/1_2_yosys.v > $(UNIT_POWER_TESTS)/netlist_cut.v
	$(MAKE) --no-print-directory unit-power-failures OWN_DIR=$(UNIT_POWER)

unit-power-failures:
	$(call expect_failure,unit-power-cut-line,'^FAIL unit_power: .*instances_cut.tsv:500: cannot read',python3 flow/unit_power.py --netlist $(TEST_NETLIST) --instances $(UNIT_POWER_TESTS)/instances_cut.tsv --work $(UNIT_POWER_TESTS)/cut_line)
	$(call expect_failure,unit-power-cut-netlist,'^FAIL unit_power: verilator cannot build the bench on the netlist',python3 flow/unit_power.py --netlist $(UNIT_POWER_TESTS)/netlist_cut.v --stat $(UNITS)/synth/report/synth_stat.txt --work $(UNIT_POWER_TESTS)/cut_netlist)

.PHONY: unit-power unit-power-compare unit-power-routed unit-power-test unit-power-failures

floorplan: $(BUILD)/floorplan/floorplan.odb

FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_DIR)/,setup.tcl checks.tcl scan_replace.tcl floorplan.tcl macros.tcl pins.tcl pdn.tcl bumps.tcl)

$(BUILD)/floorplan/floorplan.odb: $(BUILD)/synth/1_2_yosys.v $(FLOORPLAN_SCRIPTS) $(wildcard $(FLOW_DIR)/sdc/*.sdc)
	mkdir -p $(BUILD)/floorplan
	$(OPENROAD) $(FLOW_DIR)/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan/floorplan.log; exit $${PIPESTATUS[0]}

global_place: $(BUILD)/place/global.odb

$(BUILD)/place/global.odb: $(BUILD)/floorplan/floorplan.odb $(FLOW_DIR)/global_place.tcl
	mkdir -p $(BUILD)/place
	$(OPENROAD) $(FLOW_DIR)/global_place.tcl 2>&1 | tee $(BUILD)/place/global.log; exit $${PIPESTATUS[0]}

place: $(BUILD)/place/place.odb

$(BUILD)/place/place.odb: $(BUILD)/place/global.odb $(addprefix $(FLOW_DIR)/,place.tcl report.tcl picture.tcl picture.py)
	$(OPENROAD) $(FLOW_DIR)/place.tcl 2>&1 | tee $(BUILD)/place/place.log; exit $${PIPESTATUS[0]}
	klayout -b -r $(FLOW_DIR)/picture.py -rd boxes=$(BUILD)/place/boxes.txt -rd image=$(BUILD)/place.png

scan: $(BUILD)/scan/scan.odb

$(BUILD)/scan/scan.odb: $(BUILD)/place/place.odb $(addprefix $(FLOW_DIR)/,setup.tcl scan_stitch.tcl)
	mkdir -p $(BUILD)/scan
	$(OPENROAD) $(FLOW_DIR)/scan_stitch.tcl 2>&1 | tee $(BUILD)/scan/scan.log; exit $${PIPESTATUS[0]}

# Placed timing at SS with the clock gates' insertion delay, on the stitched
# database (GATE_INSERTION_PS is an estimate until the tree is built)
TRIAL_DB ?= $(BUILD)/scan/scan.odb
GATE_INSERTION_PS ?= 120

gate-enables: $(TRIAL_DB) $(FLOW_DIR)/gate_enables.tcl
	env TRIAL_DB=$(TRIAL_DB) GATE_INSERTION_PS=$(GATE_INSERTION_PS) $(OPENROAD) $(FLOW_DIR)/gate_enables.tcl 2>&1 \
	  | tee $(BUILD)/scan/gate_enables.log; exit $${PIPESTATUS[0]}

.PHONY: gate-enables

CORNER_SCRIPTS := $(addprefix $(FLOW_DIR)/,setup_corners.tcl report_corners.tcl)

cts: $(BUILD)/cts/cts.odb

$(BUILD)/cts/cts_tree.odb: $(BUILD)/scan/scan.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_trim.tcl $(FLOW_DIR)/scan_order.tcl $(CORNER_SCRIPTS)
	mkdir -p $(BUILD)/cts
	$(OPENROAD) $(FLOW_DIR)/cts.tcl 2>&1 | tee $(BUILD)/cts/cts.log; exit $${PIPESTATUS[0]}

$(BUILD)/cts/cts.odb: $(BUILD)/cts/cts_tree.odb $(FLOW_DIR)/cts_repair.tcl $(CORNER_SCRIPTS)
	$(OPENROAD) $(FLOW_DIR)/cts_repair.tcl 2>&1 | tee $(BUILD)/cts/cts_repair.log; exit $${PIPESTATUS[0]}

route: $(BUILD)/route/route.odb

$(BUILD)/route/grt.odb: $(BUILD)/cts/cts.odb $(addprefix $(FLOW_DIR)/,global_route.tcl route_layers.tcl scan_enable_hold.tcl clock_trim.tcl) $(CORNER_SCRIPTS)
	mkdir -p $(BUILD)/route
	$(OPENROAD) $(FLOW_DIR)/global_route.tcl 2>&1 | tee $(BUILD)/route/grt.log; exit $${PIPESTATUS[0]}

$(BUILD)/route/route.odb: $(BUILD)/route/grt.odb $(addprefix $(FLOW_DIR)/,route.tcl setup_corners.tcl)
	$(OPENROAD) $(FLOW_DIR)/route.tcl 2>&1 | tee $(BUILD)/route/route.log; exit $${PIPESTATUS[0]}

eco: $(BUILD)/eco/eco.odb

$(BUILD)/eco/eco.odb: $(BUILD)/route/route.odb $(addprefix $(FLOW_DIR)/,eco.tcl extract.tcl route_layers.tcl scan_enable_hold.tcl clock_trim.tcl clock_descent.tcl) $(CORNER_SCRIPTS)
	mkdir -p $(BUILD)/eco
	EXTRACT_DB=$(BUILD)/route/route.odb EXTRACT_SPEF=$(BUILD)/eco/route.spef EXTRACT_REPORT=$(BUILD)/eco/route_timing.rpt \
	  $(OPENROAD) $(FLOW_DIR)/extract.tcl 2>&1 | tee $(BUILD)/eco/route_extract.log; exit $${PIPESTATUS[0]}
	$(OPENROAD) $(FLOW_DIR)/eco.tcl 2>&1 | tee $(BUILD)/eco/eco.log; exit $${PIPESTATUS[0]}
	EXTRACT_DB=$@ EXTRACT_SPEF=$(BUILD)/eco/eco.spef EXTRACT_REPORT=$(BUILD)/eco/eco_timing.rpt \
	  $(OPENROAD) $(FLOW_DIR)/extract.tcl 2>&1 | tee $(BUILD)/eco/eco_extract.log; exit $${PIPESTATUS[0]}

final: $(BUILD)/final/final.gds $(BUILD)/final/timing.rpt

# GDS from the DEF with the platform's layer map; the technology file names
# its LEFs relative to the DEF's folder, so it is written there.
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
GDS_CELLS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# Digests of a release's final DEF and netlist: make digest RELEASE=2.0
# DIGEST_FINAL=<its final folder>. runs/release-1.0.sha256 and
# runs/release-1.1.sha256 are the records of releases 1.0 and 1.1.
RELEASE ?=
DIGEST_FINAL ?= $(BUILD)/final

digest:
	test -n "$(RELEASE)"
	{ echo "# Generated by make digest RELEASE=$(RELEASE) from the release $(RELEASE) final DEF and netlist; do not edit."; \
	  cd $(DIGEST_FINAL) && sha256sum final.def final.v; } > $(CURDIR)/runs/release-$(RELEASE).sha256

# The case data are those of release 1.1, byte for byte: the committed cases
# and the cases that the generator writes in a copy of tests/ both match the
# digests of the 1.1 copy. CASES_DIGESTS names the digest file.
CASES_DIGESTS ?= $(CURDIR)/runs/release-1.1-cases.sha256
CASES_COPY := $(CURDIR)/build/cases

cases-check:
	rm -rf $(CASES_COPY) && mkdir -p $(CASES_COPY)
	cp -r tests model $(CASES_COPY)/
	python3 $(CASES_COPY)/tests/gen_cases.py > $(CASES_COPY)/gen_cases.log
	test "$$(ls tests/cases | wc -l)" = "$$(grep -vc '^#' $(CASES_DIGESTS))"
	test "$$(ls $(CASES_COPY)/tests/cases | wc -l)" = "$$(grep -vc '^#' $(CASES_DIGESTS))"
	grep -v '^#' $(CASES_DIGESTS) | (cd tests/cases && sha256sum --check --strict --quiet)
	grep -v '^#' $(CASES_DIGESTS) | (cd $(CASES_COPY)/tests/cases && sha256sum --check --strict --quiet)
	@echo "PASS cases-check: $$(grep -vc '^#' $(CASES_DIGESTS)) case files equal those of release 1.1"

# The check against a digest file with one digest changed
cases-check-test:
	mkdir -p $(CURDIR)/build/checks
	sed '0,/^[0-9a-f]/s/^\([0-9a-f]\)[0-9a-f]/\10/' $(CASES_DIGESTS) > $(CURDIR)/build/checks/cases_bad.sha256
	@if $(MAKE) --no-print-directory cases-check CASES_DIGESTS=$(CURDIR)/build/checks/cases_bad.sha256 > $(CURDIR)/build/checks/cases_bad.log 2>&1; then \
	  echo "FAIL cases-check-test: a changed digest passed"; exit 1; \
	elif grep -q 'FAILED' $(CURDIR)/build/checks/cases_bad.log; then \
	  echo "PASS cases-check-test: $$(grep -m1 'FAILED' $(CURDIR)/build/checks/cases_bad.log)"; \
	else \
	  echo "FAIL cases-check-test: failed for another reason"; cat $(CURDIR)/build/checks/cases_bad.log; exit 1; \
	fi

.PHONY: digest cases-check cases-check-test

# The final stage, its GDS, timing report and views. The final stage names
# its start and its chain list.
FINAL_FROM := $(BUILD)/eco/eco.odb

$(BUILD)/final/final.odb: FINAL_START = $(FINAL_FROM)
$(BUILD)/final/final.odb: FINAL_CHAINS = $(BUILD)/cts/chains.txt
$(BUILD)/final/final.odb: $(FINAL_FROM)

%/final/final.odb: $(addprefix $(FLOW_DIR)/,final.tcl picture.tcl chain_list.tcl) $(CORNER_SCRIPTS)
	mkdir -p $*/final
	FINAL_FROM=$(FINAL_START) CHAIN_LIST=$(FINAL_CHAINS) $(call openroad_at,$*) $(FLOW_DIR)/final.tcl 2>&1 | tee $*/final/final.log; exit $${PIPESTATUS[0]}
	klayout -b -r $(FLOW_DIR)/picture.py -rd boxes=$*/final/boxes.txt -rd image=$*/final.png

# Extracted timing at both corners and the flow's own drop analysis
%/final/timing.rpt: %/final/final.odb $(FLOW_DIR)/final_report.tcl $(CORNER_SCRIPTS)
	$(call openroad_at,$*) $(FLOW_DIR)/final_report.tcl 2>&1 | tee $*/final/final_report.log; exit $${PIPESTATUS[0]}

%/final/final.gds: %/final/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $*/final/drumlin_rast.lyt --lef-files $(GDS_LEFS) --reference-dir $*/final
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=drumlin_rast -rd in_def=$*/final/final.def \
	  -rd in_files="$(GDS_CELLS)" -rd seal_file= -rd layer_map= -rd out_file=$@ \
	  -rd tech_file=$*/final/drumlin_rast.lyt -r $(FLOW_HOME)/util/def2stream.py \
	  2>&1 | tee $*/final/gds.log; exit $${PIPESTATUS[0]}

# Hand-off views: GDS, abstract LEF, Liberty at SS, TT and FF, netlist, SPEF
# and the SDC of each mode. The kit has one set of extraction rules, so one
# SPEF serves every corner. Each Liberty view is written in a session of its
# own, since with several corners loaded the fast view gets slow delays;
# the four sessions run side by side.
views: $(BUILD)/views/drumlin_rast_FF.lib

%/views/drumlin_rast_FF.lib: %/final/final.odb %/final/final.gds $(addprefix $(FLOW_DIR)/,views.tcl extract.tcl) \
  $(CORNER_SCRIPTS) $(wildcard $(FLOW_DIR)/sdc/*.sdc)
	rm -rf $*/views
	mkdir -p $*/views
	EXTRACT_DB=$*/final/final.odb EXTRACT_SPEF=$*/views/drumlin_rast.spef EXTRACT_REPORT=$*/views/timing.rpt \
	  $(call openroad_at,$*) $(FLOW_DIR)/extract.tcl > $*/views/extract.log 2>&1 || { tail $*/views/extract.log; exit 1; }
	for view in SS:func SS:shift TT:func FF:func; do \
	  log=$*/views/views_$${view/:/_}.log; \
	  VIEW_CORNER=$${view%:*} VIEW_MODE=$${view#*:} $(call openroad_at,$*) $(FLOW_DIR)/views.tcl > $$log 2>&1 & \
	done; \
	failed=0; for job in $$(jobs -p); do wait $$job || failed=1; done; \
	if [ $$failed = 1 ]; then tail $*/views/views_*.log; exit 1; fi
	cp $*/final/final.gds $*/views/drumlin_rast.gds
	ls -l $*/views

.PRECIOUS: %/final/final.odb %/final/final.gds %/final/timing.rpt %/views/drumlin_rast_FF.lib

# The chain list check against a stitched database with two scan inputs swapped
check-chain-list: $(BUILD)/scan/scan.odb
	$(OPENROAD) $(FLOW_DIR)/chain_list_tests.tcl 2>&1 | tee $(BUILD)/scan/chain_list_tests.log | grep -E '^(check_chain_list|PASS|FAIL)'; exit $${PIPESTATUS[0]}

# Sign-off
# make signoff builds the design to GDS and views, runs the sign-off
# configuration with --record, and runs the project's own checks on the
# final database. The steps are make targets, so that make -n signoff prints
# them and runs nothing. The sign-off run keeps its exit status in a file and
# lets the own checks run, so that a failure of one does not hide the other;
# the last step then fails on it. The IR margin reads the run's report.
SIGNOFF_CONFIG := signoff/drumlin_rast.toml
SIGNOFF_JOBS := 6

signoff: ir-tree own-tree
	test "$$(cat build/signoff/drumlin_rast.status)" = 0

ir-tree: signoff-tree-run
	$(MAKE) --no-print-directory check-ir $(TREE_CHECK_ARGS)

signoff-tree-run: final views
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record; echo $$? > build/signoff/drumlin_rast.status

own-tree: final views
	$(MAKE) --no-print-directory check-targets CHECK_DB=$(BUILD)/final/final.odb SCAN_DB=$(BUILD)/final/final.odb
	$(MAKE) --no-print-directory check-own OWN_CHECKS="$(filter-out check-ir,$(OWN_CHECKS))" $(TREE_CHECK_ARGS)

.PHONY: signoff-tree-run ir-tree own-tree

# Feed points for the sign-off configuration's power sources
bumps: $(BUILD)/floorplan/floorplan.odb
	cp $(BUILD)/floorplan/bumps.toml $(FLOW_DIR)/bumps.toml

# The flow's own checks, each against a broken copy of the floorplan
check-tests: $(BUILD)/floorplan/floorplan.odb
	$(OPENROAD) $(FLOW_DIR)/check_tests.tcl 2>&1 | tee $(BUILD)/check_tests.log | grep -E '^(PASS|FAIL|[0-9]+ passed)'; exit $${PIPESTATUS[0]}

# Floorplan, pin, scan and layer targets on CHECK_DB, and the chains of a
# stitched database when SCAN_DB names one. CHECK_BUILD is the build folder
# whose synthesis holds the flow's settings.
CHECK_DB ?=
SCAN_DB ?=
CHECK_BUILD ?= $(BUILD)
CHECKS_DIR := $(CURDIR)/build/checks
CHECK_ENV := env FLOW_DIR=$(FLOW_DIR) BUILD_DIR=$(CHECK_BUILD) CHECKS_DIR=$(CHECKS_DIR)
CHECK_TOOL := openroad -no_init -no_splash -exit -threads 4

check-targets:
	test -n "$(CHECK_DB)"
	mkdir -p $(CHECKS_DIR)
	$(CHECK_ENV) CHECK_DB=$(CHECK_DB) SCAN_DB=$(SCAN_DB) $(CHECK_TOOL) $(FLOW_DIR)/check_targets.tcl 2>&1 | tee $(CHECKS_DIR)/check_targets$(CHECK_TAG).log; exit $${PIPESTATUS[0]}

check-chains:
	mkdir -p $(CHECKS_DIR)
	$(CHECK_ENV) CHECKS=scan_chains SCAN_DB=$(or $(SCAN_DB),$(BUILD)/scan/scan.odb) $(CHECK_TOOL) $(FLOW_DIR)/check_targets.tcl 2>&1 | tee $(CHECKS_DIR)/check_chains.log; exit $${PIPESTATUS[0]}

# Each target check against broken copies of CHECK_DB
check-targets-tests:
	test -n "$(CHECK_DB)"
	mkdir -p $(CHECKS_DIR)
	$(CHECK_ENV) CHECK_DB=$(CHECK_DB) $(CHECK_TOOL) $(FLOW_DIR)/check_targets_tests.tcl 2>&1 | tee $(CHECKS_DIR)/check_targets_tests.log | grep -E '^(PASS|FAIL|[0-9]+ passed)'; exit $${PIPESTATUS[0]}

# Hold cells of HOLD_DB by the paths they sit on, and the scan hops by clock
# leaf and gate. The SPEF beside the database is used when there is one.
HOLD_DB ?=

hold-classes:
	test -n "$(HOLD_DB)"
	mkdir -p $(CHECKS_DIR)
	$(CHECK_ENV) HOLD_DB=$(HOLD_DB) HOLD_SPEF=$(wildcard $(basename $(HOLD_DB)).spef) NUM_CORES=4 $(CHECK_TOOL) $(FLOW_DIR)/hold_classes.tcl 2>&1 \
	  | tee $(CHECKS_DIR)/hold_classes.log | awk '/^class /{shown = 1} shown || /^Error|ERROR/'; exit $${PIPESTATUS[0]}

.PHONY: hold-classes

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/scan $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/views

# Continuous integration
# The model, case and function checks run beside the flow, and the
# early sign-off and the target checks then run side by side on the globally
# placed database. Signoff takes 6 jobs beside the flow's 8 threads, and the
# later pair 12 threads, to stay within the machine's 15 cores. Every step
# writes its own log, which is printed when the step fails.
CI_STEPS := ci-model ci-function ci-flow ci-early ci-targets
CI_LOGS := $(CURDIR)/build/ci
CI_JOBS := 6
CI_DB := $(BUILD)/place/global.odb

ci:
	@rm -rf $(CI_LOGS); mkdir -p $(CI_LOGS); \
	run_steps() { \
	  for step in "$$@"; do \
	    start=$$SECONDS; \
	    if $(MAKE) --no-print-directory $$step > $(CI_LOGS)/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
	    echo $$result > $(CI_LOGS)/$$step.result; \
	    echo "CI $$step: $$result ($$((SECONDS - start)) s)"; \
	  done; \
	}; \
	run_steps ci-model ci-function & function_steps=$$!; \
	run_steps ci-flow; \
	wait $$function_steps; \
	run_steps ci-early & run_steps ci-targets & wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if [ "$$(cat $(CI_LOGS)/$$step.result 2>/dev/null)" = pass ]; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "CI $$step: FAIL, log $(CI_LOGS)/$$step.log follows"; \
	    cat $(CI_LOGS)/$$step.log; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 model/test_model.py
	$(MAKE) --no-print-directory cases-check cases-check-test
	$(MAKE) --no-print-directory check-wire-gaps-test OWN_DIR=$(CURDIR)/build/own/ci

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(CI_JOBS)

# CI stops at global placement, whose script holds the constraints, macros and
# supplies to the same checks as the later stages.
ci-flow:
	$(MAKE) --no-print-directory global_place check-tests

ci-early:
	signoff run $(SIGNOFF_CONFIG) --early $(CI_DB) --out build/signoff/early -j $(NUM_CORES)

ci-targets:
	$(MAKE) --no-print-directory check-targets check-targets-tests CHECK_DB=$(CI_DB)

.PHONY: ci ci-model ci-function ci-flow ci-early ci-targets

# Own checks of the targets that signoff does not measure. Each prints PASS
# or FAIL with its figure, and fails when it cannot run. Each takes the
# design's files as arguments: OWN_DB, OWN_GDS, SCAN_CHAINS, SYNTH_NETLIST,
# BIST_NETLIST, OWN_VIEWS (with VIEWS_LEF where the abstract lies elsewhere),
# SIGNOFF_REPORT, and OWN_DIR for its work.
OWN_CHECKS := check-scan-shift check-reset-x check-reset-traffic check-slvt check-clocks check-ir check-views check-bist check-wire-gaps
OWN_DIR ?=
OWN_DB ?=
OWN_GDS ?=
SCAN_CHAINS ?=
SYNTH_NETLIST ?=
BIST_NETLIST ?=
OWN_VIEWS ?=
VIEWS_LEF ?=
SIGNOFF_REPORT ?=
need = $(if $($(1)),,$(error $(1) must name the design's file for $@))

TREE_CHECK_ARGS := OWN_DIR=$(CURDIR)/build/own/drumlin_rast OWN_DB=$(BUILD)/final/final.odb OWN_GDS=$(BUILD)/final/final.gds \
  SCAN_CHAINS=$(BUILD)/cts/chains.txt SYNTH_NETLIST=$(BUILD)/synth/1_2_yosys.v BIST_NETLIST=$(BUILD)/final/final.v \
  OWN_VIEWS=views SIGNOFF_REPORT=build/signoff/drumlin_rast/report.json

check-scan-shift:
	$(call need,OWN_DIR)$(call need,OWN_DB)$(call need,SCAN_CHAINS)
	python3 flow/scan_shift.py --database $(OWN_DB) --chains $(SCAN_CHAINS) --work $(OWN_DIR)/scan_shift

check-reset-x:
	$(call need,OWN_DIR)$(call need,SYNTH_NETLIST)
	python3 flow/reset_xcheck.py --netlist $(SYNTH_NETLIST) --work $(OWN_DIR)/xcheck/run

# Core resets in mid-traffic, from the bench's resets run
check-reset-traffic:
	$(call need,OWN_DIR)
	python3 flow/reset_traffic.py --work $(OWN_DIR)/reset_traffic

# The edge queue count is held through each core reset, as a clock gate
# whose enable leaves out the reset would hold it.
check-reset-traffic-test:
	$(call need,OWN_DIR)
	mkdir -p $(OWN_TESTS)
	$(call expect_failure,reset-traffic,'^FAIL reset_traffic: core reset [0-9]+ left edge queue [1-9]',python3 flow/reset_traffic.py --hold-queue-pointer --work $(OWN_TESTS)/reset_traffic)

check-slvt:
	$(call need,OWN_DB)
	CHECK_DB=$(OWN_DB) openroad -no_init -no_splash -exit -threads 4 flow/check_slvt.tcl

check-clocks:
	$(call need,OWN_DIR)$(call need,OWN_DB)
	python3 flow/check_clocks.py --database $(OWN_DB) --work $(OWN_DIR)/clocks

check-ir:
	$(call need,SIGNOFF_REPORT)
	python3 flow/check_ir.py --report $(SIGNOFF_REPORT)

# The committed hand-off abstract and models
check-views:
	$(call need,OWN_VIEWS)
	VIEWS=$(OWN_VIEWS) VIEWS_LEF=$(VIEWS_LEF) openroad -no_init -no_splash -exit -threads 4 flow/check_views.tcl

check-bist:
	$(call need,OWN_DIR)$(call need,BIST_NETLIST)
	python3 flow/bist_netlist.py --netlist $(BIST_NETLIST) --work $(OWN_DIR)/bist

# Gaps at short edges on M1 to M3 by the kit's rules, over the whole die,
# since the sign-off deck does not report them all
check-wire-gaps:
	$(call need,OWN_DIR)$(call need,OWN_GDS)
	python3 flow/wire_gaps.py --gds $(OWN_GDS) --top drumlin_rast --work $(OWN_DIR)/wire_gaps

# Each own check on a broken input, where it must fail for the stated reason,
# with the same arguments
OWN_TESTS = $(OWN_DIR)/tests
BREAK = env BREAK_CHAINS=$(SCAN_CHAINS) openroad -no_init -no_splash -exit -threads 4 flow/break_database.tcl
OWN_CHECK_TESTS := $(addsuffix -test,$(OWN_CHECKS))

define expect_failure
	@if $(3) > $(OWN_TESTS)/$(1).log 2>&1; then \
	  echo "FAIL $(1)-test: the check passed, see $(OWN_TESTS)/$(1).log"; exit 1; \
	elif grep -q -E $(2) $(OWN_TESTS)/$(1).log; then \
	  echo "PASS $(1)-test: failed as it must, $$(grep -m1 -E $(2) $(OWN_TESTS)/$(1).log)"; \
	else \
	  echo "FAIL $(1)-test: the check failed for another reason, $$(grep -m1 '^FAIL' $(OWN_TESTS)/$(1).log)"; exit 1; \
	fi
endef

# Chain 5 skips one flop, so it is one shorter and its parity flips.
check-scan-shift-test:
	mkdir -p $(OWN_TESTS)
	BREAK_FROM=$(OWN_DB) BREAK_FAULT=chain BREAK_TO=$(OWN_TESTS)/chain.odb $(BREAK) > $(OWN_TESTS)/chain.log 2>&1
	$(call expect_failure,scan-shift,'^FAIL chain 5 ',python3 flow/scan_shift.py --database $(OWN_TESTS)/chain.odb --chains $(SCAN_CHAINS) --work $(OWN_TESTS)/scan_shift)

# The core reset is never asserted.
check-reset-x-test:
	mkdir -p $(OWN_TESTS)
	$(call expect_failure,reset-x,'^  unknown edge_ready',python3 flow/reset_xcheck.py --netlist $(SYNTH_NETLIST) --skip-core-reset --work $(OWN_DIR)/xcheck/skip_reset)

# LVT cells swapped for SLVT until 30% are SLVT
check-slvt-test:
	mkdir -p $(OWN_TESTS)
	BREAK_FROM=$(OWN_DB) BREAK_FAULT=slvt BREAK_TO=$(OWN_TESTS)/slvt.odb $(BREAK) > $(OWN_TESTS)/slvt.log 2>&1
	$(call expect_failure,slvt,'^FAIL slvt_share: above 28%',env CHECK_DB=$(OWN_TESTS)/slvt.odb openroad -no_init -no_splash -exit -threads 4 flow/check_slvt.tcl)

# A database before the tree, and a bank register or a quantizer error
# register behind four more buffers
check-clocks-test:
	mkdir -p $(OWN_TESTS)
	$(call expect_failure,clocks-no-tree,'no clock buffer on any clock net',python3 flow/check_clocks.py --database $(BUILD)/scan/scan.odb --work $(OWN_TESTS)/clocks_no_tree)
	BREAK_FROM=$(OWN_DB) BREAK_FAULT=skew BREAK_VICTIM='g_bank[1].u_bank_rmw.sum[0]' BREAK_TO=$(OWN_TESTS)/skew.odb $(BREAK) > $(OWN_TESTS)/skew.log 2>&1
	$(call expect_failure,clocks-skew,'g_bank\[1\] registers [0-9.]+ ps apart \(at most 20 at FF\).* latest g_bank\[1\]\.u_bank_rmw\.sum\[0\]',python3 flow/check_clocks.py --database $(OWN_TESTS)/skew.odb --work $(OWN_TESTS)/clocks_skew)
	BREAK_FROM=$(OWN_DB) BREAK_FAULT=skew BREAK_VICTIM='g_row[1].u_row_quantizer.error[0]' BREAK_TO=$(OWN_TESTS)/error_skew.odb $(BREAK) > $(OWN_TESTS)/error_skew.log 2>&1
	$(call expect_failure,clocks-error-skew,'g_row\[1\]\.u_row_quantizer error registers [0-9.]+ ps apart \(at most 5 at SS\).* latest g_row\[1\]\.u_row_quantizer\.error\[0\]',python3 flow/check_clocks.py --database $(OWN_TESTS)/error_skew.odb --work $(OWN_TESTS)/clocks_error_skew)

# Hand-written reports: one within 3% at 1.25 times the power, one not
check-ir-test:
	mkdir -p $(OWN_TESTS)
	python3 flow/check_ir.py --report tests/cases/ir_report_pass.json
	$(call expect_failure,ir,'^FAIL ir_margin: .* on VDD',python3 flow/check_ir.py --report tests/cases/ir_report_fail.json)

# The SS model without the timing of gray_valid, and the FF model cut short
check-views-test:
	rm -rf $(OWN_TESTS)/views_arc $(OWN_TESTS)/views_cut
	mkdir -p $(OWN_TESTS)/views_arc $(OWN_TESTS)/views_cut
	cp $(or $(VIEWS_LEF),$(OWN_VIEWS)/drumlin_rast.lef) $(OWN_VIEWS)/drumlin_rast_*.lib $(OWN_TESTS)/views_arc
	cp $(or $(VIEWS_LEF),$(OWN_VIEWS)/drumlin_rast.lef) $(OWN_VIEWS)/drumlin_rast_*.lib $(OWN_TESTS)/views_cut
	sed -i '/pin("gray_valid")/,/^    }/{/timing()/,/^      }/d}' $(OWN_TESTS)/views_arc/drumlin_rast_SS.lib
	head -c 60000 $(OWN_VIEWS)/drumlin_rast_FF.lib > $(OWN_TESTS)/views_cut/drumlin_rast_FF.lib
	$(call expect_failure,views-arc,'^FAIL views_SS: gray_valid has no arc',env VIEWS=$(OWN_TESTS)/views_arc openroad -no_init -no_splash -exit -threads 4 flow/check_views.tcl)
	$(call expect_failure,views-cut,'^FAIL views_FF: not read cleanly',env VIEWS=$(OWN_TESTS)/views_cut openroad -no_init -no_splash -exit -threads 4 flow/check_views.tcl)

# Bit 45 of word 90 reads 1 in one tile buffer macro
check-bist-test:
	mkdir -p $(OWN_TESTS)
	$(call expect_failure,bist,'^FAIL bist_netlist: 1 of 10 macros fails: macro 6 g_bank\[2\]\.g_set\[1\]\.u_sram\.u_macro ',python3 flow/bist_netlist.py --netlist $(BIST_NETLIST) --stuck 'g_bank[2].g_set[1].u_sram.u_macro' --work $(OWN_TESTS)/bist)

comma := ,

# A layout with one gap under each rule on M2, and M3 at the rules' gaps
check-wire-gaps-test:
	$(call need,OWN_DIR)
	mkdir -p $(OWN_TESTS)
	python3 flow/wire_gaps.py --write-test-layout $(OWN_TESTS)/wire_gaps.gds --work $(OWN_TESTS)/wire_gaps
	$(call expect_failure,wire-gaps,'^FAIL wire_gaps M2.S.4: 1 gaps under 31 nm. least 27.000 nm',python3 flow/wire_gaps.py --gds $(OWN_TESTS)/wire_gaps.gds --layers M2$(comma)M3 --work $(OWN_TESTS)/wire_gaps)
	@test "$$(grep -c '^FAIL wire_gaps M2' $(OWN_TESTS)/wire-gaps.log)" = 6 || { echo "FAIL wire-gaps-test: not every M2 rule failed"; exit 1; }
	@test "$$(grep -c '^PASS wire_gaps M3' $(OWN_TESTS)/wire-gaps.log)" = 6 || { echo "FAIL wire-gaps-test: a gap at a rule's limit failed"; exit 1; }

check-own check-own-tests:
	@passed=0; failed=0; \
	for step in $(if $(filter check-own,$@),$(OWN_CHECKS),$(OWN_CHECK_TESTS)); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "$$step: FAIL"; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: check-own check-own-tests $(OWN_CHECKS) $(OWN_CHECK_TESTS)

# Port transfers of release 2.0 against release 1.1 under the locked bench
PORT_TIMING := $(CURDIR)/build/port_timing
PORT_TRACES := $(PORT_TIMING)/r1.1/directed/trace.txt $(PORT_TIMING)/r2.0/directed/trace.txt

port-timing:
	python3 flow/port_timing.py --work $(PORT_TIMING)

# The directed run's traces compare clean, and fail with one gray word changed
port-timing-test: OWN_DIR = $(PORT_TIMING)
port-timing-test:
	mkdir -p $(OWN_TESTS)
	test -f $(word 2,$(PORT_TRACES)) || python3 flow/port_timing.py --work $(PORT_TIMING) --tests +test=directed
	python3 flow/port_timing.py --compare $(PORT_TRACES) > $(OWN_TESTS)/port-timing-same.log
	awk '/^G /{n++} n == 300 && /^G /{$$4 = ($$4 == "ffffffffffffffff") ? "0000000000000000" : "ffffffffffffffff"} 1' \
	  $(word 2,$(PORT_TRACES)) > $(OWN_TESTS)/word_changed.txt
	$(call expect_failure,port-timing,'^FAIL port_timing: traces: gray word 299 differs',python3 flow/port_timing.py --compare $(word 1,$(PORT_TRACES)) $(OWN_TESTS)/word_changed.txt)

.PHONY: port-timing port-timing-test

# Equivalence proofs of the two surviving cell_lane mutants, and a control
# mutant that changes an output and must fail
mutant-proofs:
	python3 formal/mutants.py --out $(CURDIR)/build/formal
	python3 formal/prove.py --out $(CURDIR)/build/formal

.PHONY: mutant-proofs

# Ring updates that come while a transfer to the core is in flight. The test
# target runs on the RTL; the mutant target runs on the surviving config_ring
# mutant of sign-off's draw, where both parts of the test must fail.
ring-transfer-test:
	python3 tests/ring_transfer.py --work $(CURDIR)/build/ring_transfer/rtl

ring-transfer-test-mutant: OWN_DIR = $(CURDIR)/build/ring_transfer
ring-transfer-test-mutant:
	mkdir -p $(OWN_TESTS)
	$(call expect_failure,ring-transfer-mutant,'^FAIL ring_transfer: back-to-back updates and updates in core reset;',python3 tests/ring_transfer.py --mutant --work $(OWN_TESTS)/ring_transfer)

.PHONY: ring-transfer-test ring-transfer-test-mutant

# The three repairs of release 2.0 on 3 and 4 lanes: thresholds kept for a
# tile's whole sweep, one tile every 1,024 cycles, and no configuration taken
# from a ring in reset. The test target runs on the RTL of the working tree.
# The old target runs on the release 2.0 RTL, where every test must fail on
# both lane counts.
release-repair-test:
	python3 tests/release_repair.py --work $(CURDIR)/build/release_repair/rtl

release-repair-test-old: OWN_DIR = $(CURDIR)/build/release_repair/old
release-repair-test-old:
	mkdir -p $(OWN_TESTS)
	$(call expect_failure,release-repair-old,'^FAIL release_repair: thresholds on 3 and 4 lanes. thresholds_full on 3 and 4 lanes. sweep_period on 3 and 4 lanes. ring_reset on 3 and 4 lanes;',python3 tests/release_repair.py --rtl-commit 5bef7d5 --work $(OWN_DIR))

.PHONY: release-repair-test release-repair-test-old

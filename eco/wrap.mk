# Release 1.1: wrapped coverage, an engineering change on the 1.0 layout
#
# The tree holds release 1.0. Its RTL, testbench, model and case generator
# are copied to build/wrap, where the change's patches are applied and the
# cases are generated again. The new RTL is synthesized from the copy, and the
# patch, eco and final stages run on the tree's 1.0 final database.
ECO_DIR := $(CURDIR)/eco
WRAP := $(CURDIR)/build/wrap
WRAP_BUILD := $(WRAP)/build/flow
WRAP_CONFIG := signoff/drumlin_rast_wrap.toml
WRAP_PATCHES := $(addprefix $(ECO_DIR)/,rtl.patch testbench.patch model.patch cases.patch)
WRAP_SOURCES := rtl tb model tests
WRAP_RTL := $(patsubst $(CURDIR)/%,$(WRAP)/%,$(RTL_FILES))

.PHONY: wrap-copy wrap-synth wrap-plan wrap-patch wrap-eco wrap-final wrap-views wrap-trial wrap-first-stage wrap-picture wrap-mutants

# Patched copy
wrap-copy: $(WRAP)/patched

$(WRAP)/patched: $(WRAP_PATCHES) $(shell find $(WRAP_SOURCES) -type f)
	rm -rf $(addprefix $(WRAP)/,$(WRAP_SOURCES)) $@
	mkdir -p $(WRAP)
	cp -r $(WRAP_SOURCES) $(WRAP)/
	for patch in $(WRAP_PATCHES); do \
	  patch -p1 --forward --no-backup-if-mismatch -d $(WRAP) < $$patch || exit 1; \
	done
	python3 $(WRAP)/tests/gen_cases.py > $(WRAP)/gen_cases.log
	touch $@

# Synthesis of the new RTL
WRAP_ORFS := $(MAKE) --no-print-directory -C $(FLOW_HOME) -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk FLOW_DIR=$(FLOW_DIR) RTL_FILES="$(WRAP_RTL)" \
	WORK_HOME=$(WRAP_BUILD) RESULTS_DIR=$(WRAP_BUILD)/synth LOG_DIR=$(WRAP_BUILD)/synth/log \
	REPORTS_DIR=$(WRAP_BUILD)/synth/report OBJECTS_DIR=$(WRAP_BUILD)/synth/objects \
	NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE_CELLS)"

wrap-synth: $(WRAP_BUILD)/synth/1_2_yosys.v

$(WRAP_BUILD)/synth/1_2_yosys.v: $(WRAP)/patched $(FLOW_DIR)/config.mk $(FLOW_DIR)/sdc/func.sdc
	rm -f $(WRAP_BUILD)/synth/1_*
	mkdir -p $(WRAP_BUILD)/synth
	$(WRAP_ORFS) vars
	$(WRAP_ORFS) $(WRAP_BUILD)/synth/1_2_yosys.v
	$(call openroad_at,$(WRAP_BUILD)) $(FLOW_DIR)/synth_report.tcl > $(WRAP_BUILD)/synth/synth_report.log 2>&1
	grep '^synth' $(WRAP_BUILD)/synth/synth_report.log

# Patch plan and patch
# The plan finds the nets of each quantizer's clamp select and of the status
# path in the 1.0 netlist, proves each net that it borrows, and writes the
# patch, the new chain list and the bound on the cells added. The patch stage
# runs it on the 1.0 final database and routes the changed nets.
wrap-plan: $(WRAP_BUILD)/patch/plan.tcl

$(WRAP_BUILD)/patch/plan.tcl: $(BUILD)/final/final.odb $(WRAP_BUILD)/synth/1_2_yosys.v $(addprefix $(ECO_DIR)/,patch_plan.py netlist_sim.py)
	mkdir -p $(WRAP_BUILD)/patch
	$(MAKE) --no-print-directory base-check
	python3 $(ECO_DIR)/patch_plan.py --base $(BUILD)/final/final.v --base-def $(BUILD)/final/final.def \
	  --chains $(BUILD)/scan/chains.txt --synth $(WRAP_BUILD)/synth/1_2_yosys.v --platform $(PLATFORM_DIR) \
	  --tcl $@ --chains-out $(WRAP_BUILD)/patch/chains.txt --report $(WRAP_BUILD)/patch/plan.rpt

wrap-patch: $(WRAP_BUILD)/patch/patch.odb

$(WRAP_BUILD)/patch/patch.odb: $(WRAP_BUILD)/patch/plan.tcl $(BUILD)/final/timing.rpt $(addprefix $(FLOW_DIR)/,patch.tcl eco_route.tcl route_layers.tcl) $(CORNER_SCRIPTS)
	PATCH_FROM=$(BUILD)/final/final.odb PATCH_SPEF=$(BUILD)/final/final.spef PATCH_PLAN=$< PATCH_OUT=$(WRAP_BUILD)/patch \
	  $(call openroad_at,$(WRAP_BUILD)) $(FLOW_DIR)/patch.tcl 2>&1 | tee $(WRAP_BUILD)/patch/patch.log; exit $${PIPESTATUS[0]}

# Repair with new cells only
wrap-eco: $(WRAP_BUILD)/eco/eco.odb

$(WRAP_BUILD)/eco/eco.odb: $(WRAP_BUILD)/patch/patch.odb $(addprefix $(FLOW_DIR)/,frozen_eco.tcl eco_route.tcl extract.tcl route_layers.tcl) $(CORNER_SCRIPTS)
	mkdir -p $(WRAP_BUILD)/eco
	EXTRACT_DB=$< EXTRACT_SPEF=$(WRAP_BUILD)/eco/patch.spef EXTRACT_REPORT=$(WRAP_BUILD)/eco/patch_timing.rpt \
	  $(call openroad_at,$(WRAP_BUILD)) $(FLOW_DIR)/extract.tcl 2>&1 | tee $(WRAP_BUILD)/eco/patch_extract.log; exit $${PIPESTATUS[0]}
	ECO_FROM=$< ECO_SPEF=$(WRAP_BUILD)/eco/patch.spef ECO_OUT=$(WRAP_BUILD)/eco ECO_NEW_PREFIX=wrap_eco_ \
	  $(call openroad_at,$(WRAP_BUILD)) $(FLOW_DIR)/frozen_eco.tcl 2>&1 | tee $(WRAP_BUILD)/eco/eco.log; exit $${PIPESTATUS[0]}
	EXTRACT_DB=$@ EXTRACT_SPEF=$(WRAP_BUILD)/eco/eco.spef EXTRACT_REPORT=$(WRAP_BUILD)/eco/eco_timing.rpt \
	  $(call openroad_at,$(WRAP_BUILD)) $(FLOW_DIR)/extract.tcl 2>&1 | tee $(WRAP_BUILD)/eco/eco_extract.log; exit $${PIPESTATUS[0]}

# Final stage, GDS, timing report and views, by the tree's rules
$(WRAP_BUILD)/final/final.odb: FINAL_START = $(WRAP_BUILD)/eco/eco.odb
$(WRAP_BUILD)/final/final.odb: FINAL_CHAINS = $(WRAP_BUILD)/patch/chains.txt
$(WRAP_BUILD)/final/final.odb: $(WRAP_BUILD)/eco/eco.odb

wrap-final: $(WRAP_BUILD)/final/final.gds $(WRAP_BUILD)/final/timing.rpt

wrap-views: $(WRAP_BUILD)/views/drumlin_rast_FF.lib

# Own checks of the change
CHANGE_CHECK_ARGS := OWN_DIR=$(CURDIR)/build/own/drumlin_rast_wrap OWN_DB=$(WRAP_BUILD)/final/final.odb \
  SCAN_CHAINS=$(WRAP_BUILD)/patch/chains.txt SYNTH_NETLIST=$(WRAP_BUILD)/synth/1_2_yosys.v BIST_NETLIST=$(WRAP_BUILD)/final/final.v \
  OWN_VIEWS=eco/views VIEWS_LEF=views/drumlin_rast.lef SIGNOFF_REPORT=build/signoff/drumlin_rast_wrap/report.json

# The eco stage's router on a small repair of the 1.0 database, which needs
# none: one hold buffer in front of each of the two endpoints with the least
# hold slack
wrap-trial: $(BUILD)/final/timing.rpt
	mkdir -p $(WRAP_BUILD)/eco_trial
	ECO_FROM=$(BUILD)/final/final.odb ECO_SPEF=$(BUILD)/final/final.spef ECO_OUT=$(WRAP_BUILD)/eco_trial ECO_TRIAL_BUFFERS=2 \
	  /usr/bin/time -v $(OPENROAD) $(FLOW_DIR)/frozen_eco.tcl > $(WRAP_BUILD)/eco_trial/eco.log 2>&1 || { tail -30 $(WRAP_BUILD)/eco_trial/eco.log; exit 1; }
	grep -E '^eco:|DRT-0199|Maximum resident|Elapsed \(wall' $(WRAP_BUILD)/eco_trial/eco.log

# Setup at SS of the quantizers' first stage on STAGE_DB with STAGE_SPEF:
# the tree's final database before the patch, the change's after it
STAGE_DB ?=
STAGE_SPEF ?=

wrap-first-stage:
	test -n "$(STAGE_DB)" && test -n "$(STAGE_SPEF)"
	mkdir -p $(CHECKS_DIR)
	STAGE_DB=$(STAGE_DB) STAGE_SPEF=$(STAGE_SPEF) $(OPENROAD) $(ECO_DIR)/first_stage.tcl > $(CHECKS_DIR)/first_stage.log 2>&1 \
	  || { tail -20 $(CHECKS_DIR)/first_stage.log; exit 1; }
	grep -A40 '^first_stage' $(CHECKS_DIR)/first_stage.log

# The patched region of the change's final database, in the colours of the
# layout picture with the patch's cells in black; the window is in um.
PATCH_WINDOW := 120 20 240 90

wrap-picture:
	test -f $(WRAP_BUILD)/final/final.odb
	env FLOW_DIR=$(FLOW_DIR) PICTURE_DB=$(WRAP_BUILD)/final/final.odb PICTURE_BOXES=$(WRAP_BUILD)/final/patch_boxes.txt \
	  openroad -no_init -no_splash -exit -threads 4 $(FLOW_DIR)/patch_picture.tcl
	klayout -b -r $(FLOW_DIR)/picture.py -rd boxes=$(WRAP_BUILD)/final/patch_boxes.txt -rd image=$(WRAP_BUILD)/patch.png -rd window="$(PATCH_WINDOW)"

# Bench runs against mutants of the change's RTL lines, after a control run
# on the patched copy
wrap-mutants: wrap-copy
	python3 $(ECO_DIR)/wrap_mutants.py --tree $(WRAP) --out $(CURDIR)/build/formal

# The change's final DEF and netlist against those of the release 1.1 build
wrap-check:
	grep -v '^#' $(CURDIR)/runs/release-1.1.sha256 | (cd $(WRAP_BUILD)/final && sha256sum --check --strict)

.PHONY: wrap-check

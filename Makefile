# kalonji_btb build

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := place
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= $(CURDIR)/build/flow
NUM_CORES ?= 8
OPENROAD ?= openroad
PYTHON ?= python3

# Sources
# design.json lists the RTL once it exists; until then every file under rtl/ is read.
ifeq ($(origin RTL_FILES),undefined)
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || ls rtl/*.sv 2>/dev/null)
endif
FUNC_SDC := $(CURDIR)/constraints/func.sdc

# Speed grade
# The flow closes the 850 MHz grade (1,176 ps), and the 800 MHz grade signs off the same layout.
# func.sdc reads the grade from the environment, in the flow, the own checks and sign-off alike.
export SPEED_GRADE ?= 850
CLOCK_PERIOD_PS := $(if $(filter 850,$(SPEED_GRADE)),1176,$(if $(filter 800,$(SPEED_GRADE)),1250,$(error SPEED_GRADE must be 800 or 850)))

# Synthesis settings for the ORFS make flow
# DONT_USE_CELLS goes on the command line, since the platform overwrites it; DFFHQx4 has no scan twin.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS_WORK := $(FLOW_DIR)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/kalonji_btb/base
ORFS_MAKE := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	PROJECT_ROOT=$(CURDIR) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	ABC_CLOCK_PERIOD_IN_PS=$(CLOCK_PERIOD_PS)

# Stage runner
FLOW_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCRIPTS=$(CURDIR)/flow FLOW_DIR=$(FLOW_DIR) \
	NETLIST=$(FLOW_DIR)/1_synth.v FUNC_SDC=$(FUNC_SDC)
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	$(FLOW_ENV) $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
	@if grep -E '\[WARNING STA-[0-9]+\].*(not found|matches nothing)' $(FLOW_DIR)/logs/$(1).log; then \
		echo "$(1): a constraint names an object that does not exist"; exit 1; fi
endef

# Stamps
# A stamp holds the hash of a stage's inputs and is rewritten only when that changes,
# so a stage reruns on new content rather than new dates.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) changed"; fi
endef
FORCE:

STAGE_COMMON := flow/settings.tcl flow/libraries.tcl flow/parasitics.tcl

# Synthesis
# Synthesis takes only the clock period of the grade.
$(FLOW_DIR)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/config.mk,$(RTL_FILES) $(SYNTH_DONT_USE) $(CLOCK_PERIOD_PS))

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/synth.stamp
	@if [ -z "$(RTL_FILES)" ]; then echo "no RTL: neither design.json nor rtl/*.sv"; exit 1; fi
	rm -rf $(ORFS_WORK)
	$(ORFS_MAKE) synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	mkdir -p $(FLOW_DIR)/reports
	cp $(ORFS_WORK)/reports/asap7/kalonji_btb/base/synth_stat.txt $(FLOW_DIR)/reports/synth_stat.txt

# Floorplan
$(FLOW_DIR)/floorplan.stamp: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$< flow/floorplan.tcl flow/dfm.tcl flow/scan_swap.tcl flow/spares.tcl flow/spare_grid.tcl $(STAGE_COMMON))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.stamp
	$(call run_stage,floorplan)

# Power grid
$(FLOW_DIR)/pdn.stamp: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/guards.tcl flow/spare_grid.tcl $(STAGE_COMMON))

$(FLOW_DIR)/2_pdn.odb: $(FLOW_DIR)/pdn.stamp
	$(call run_stage,pdn)

# Global placement and scan stitching
$(FLOW_DIR)/global_place.stamp: $(FLOW_DIR)/2_pdn.odb FORCE
	$(call stamp,$< flow/global_place.tcl flow/scan_stitch.tcl flow/scan_chain.tcl flow/dfm.tcl flow/guards.tcl $(FUNC_SDC) $(STAGE_COMMON),grade $(SPEED_GRADE))

$(FLOW_DIR)/3_global_place.odb: $(FLOW_DIR)/global_place.stamp
	$(call run_stage,global_place)

# Repair and detailed placement
$(FLOW_DIR)/place.stamp: $(FLOW_DIR)/3_global_place.odb FORCE
	$(call stamp,$< flow/place.tcl flow/dfm.tcl flow/guards.tcl $(FUNC_SDC) $(STAGE_COMMON),grade $(SPEED_GRADE))

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/place.stamp
	$(call run_stage,place)

.PHONY: synth floorplan pdn global-place place ci-flow clean-flow
synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
global-place: $(FLOW_DIR)/3_global_place.odb
place: $(FLOW_DIR)/3_place.odb

# Floorplan and scan targets
CHECK_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCRIPTS=$(CURDIR)/flow
CHECK_ODB ?= $(FLOW_DIR)/3_place.odb
BAD_ODB := $(FLOW_DIR)/bad/floorplan_bad.odb

.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(CHECK_ODB)
	$(CHECK_ENV) ODB=$< $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-bad: $(FLOW_DIR)/3_global_place.odb
	@mkdir -p $(dir $(BAD_ODB))
	ODB=$< BAD_ODB=$(BAD_ODB) $(OPENROAD) -no_init -no_splash -exit tests/cases/floorplan/make_bad.tcl
	@if $(CHECK_ENV) ODB=$(BAD_ODB) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl | tee $(FLOW_DIR)/bad/check.log; then \
		echo "check-floorplan-bad: the check passed a bad floorplan"; exit 1; fi
	@grep -q '^FAIL sram-rows' $(FLOW_DIR)/bad/check.log && grep -q '^FAIL corridor' $(FLOW_DIR)/bad/check.log
	@echo "check-floorplan-bad: the check failed as expected"

# CI: through global placement, with the floorplan check on that database
ci-flow: $(FLOW_DIR)/3_global_place.odb
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$<

clean-flow:
	rm -rf $(FLOW_DIR)

# Clock tree, routing and later stages
include flow/backend.mk

# Own checks
include scripts/checks.mk

# Sign-off
SIGNOFF_OUT := build/signoff/kalonji_btb_850
SIGNOFF_OUT_800 := build/signoff/kalonji_btb
SIGNOFF_FAILED := build/signoff_failed.txt
OWN_CHECKS := check-floorplan check-floorplan-bad check-spares check-spares-bad check-fourstate check-fourstate-synth check-fourstate-final \
	check-fourstate-bad check-scan-shift check-scan-shift-bad check-vt-share check-vt-share-bad \
	check-clock-tree check-clock-tree-bad check-dfm check-dfm-bad check-views-bad \
	check-abstract check-abstract-bad

# Both grades sign off the one final database, 850 MHz first, whose parasitics feed the own clock
# check, then 800 MHz. Every step runs even when an earlier one fails, and the target fails if any did.
# Each step is a recipe line of its own that notes a failure in SIGNOFF_FAILED, because make -n
# runs a whole line that calls $(MAKE) and would otherwise start the sign-off runs.
.PHONY: signoff own-checks
signoff: $(FINAL_ODB) $(FLOW_DIR)/6_final.gds views
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/kalonji_btb_850.toml --record --out $(SIGNOFF_OUT) | tee build/signoff_850.log \
		|| echo "kalonji_btb_850 sign-off" >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -k own-checks CHECK_ODB=$(FINAL_ODB) CTS_ODB=$(FINAL_ODB) \
		SPEF_SLOW=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/SS.spef \
		SPEF_TYPICAL=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/TT.spef \
		SPEF_FAST=$(CURDIR)/$(SIGNOFF_OUT)/parasitics/FF.spef || echo "own checks" >> $(SIGNOFF_FAILED)
	signoff run signoff/kalonji_btb.toml --record --out $(SIGNOFF_OUT_800) | tee build/signoff.log \
		|| echo "kalonji_btb sign-off" >> $(SIGNOFF_FAILED)

	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff failed in:"; sed 's/^/  /' $(SIGNOFF_FAILED); exit 1; fi

own-checks: $(OWN_CHECKS)

# Hand-off views
# One layout, netlist, abstract and SPEF; a timing model per corner and a functional SDC for each
# grade, named kalonji_btb (800 MHz) and kalonji_btb_850. Each session loads one corner's libraries
# and one grade's constraints; the mode SDCs are written at the slow corner.
VIEWS_DIR := $(CURDIR)/build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := SS TT FF
VIEW_GRADES := 800 850
view_name = $(if $(filter 850,$(1)),kalonji_btb_850,kalonji_btb)
VIEWS_RUN = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_WORK) $(OPENROAD) -no_init -no_splash -exit flow/views.tcl

# The views leave out the port driver, which write_timing_model would count into every arc.
$(VIEWS_WORK)/views_func.sdc: $(FUNC_SDC)
	@mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_WORK)/views_shift.sdc: constraints/shift.sdc
	@mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@

VIEW_INPUTS := $(FLOW_DIR)/6_final.odb flow/views.tcl flow/views_lef.tcl flow/dfm.tcl $(VIEWS_WORK)/views_func.sdc

# Timing models of each grade, and the netlist and abstract with the 800 MHz SS model
# make picks the rule with the shorter stem, so the 850 MHz names take the first rule.
$(VIEWS_WORK)/kalonji_btb_850_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_WORK)/logs
	SPEED_GRADE=850 VIEW_NAME=kalonji_btb_850 VIEWS_SDC=$(VIEWS_WORK)/views_func.sdc VIEW_CORNER=$* $(VIEWS_RUN) \
		2>&1 | tee $(VIEWS_WORK)/logs/views_850_$*.log

$(VIEWS_WORK)/kalonji_btb_%.lib: $(VIEW_INPUTS)
	@mkdir -p $(VIEWS_WORK)/logs
	SPEED_GRADE=800 VIEW_NAME=kalonji_btb VIEWS_SDC=$(VIEWS_WORK)/views_func.sdc VIEW_CORNER=$* $(VIEWS_RUN) \
		2>&1 | tee $(VIEWS_WORK)/logs/views_800_$*.log

$(VIEWS_WORK)/kalonji_btb.lef $(VIEWS_WORK)/kalonji_btb.v: $(VIEWS_WORK)/kalonji_btb_SS.lib
	@test -f $@ || { echo "$(notdir $@) is missing: remove $< and run make views again"; exit 1; }

# Mode constraints: functional for each grade, shift once since both grades shift at 100 MHz
$(VIEWS_WORK)/kalonji_btb_850.func.sdc: $(FLOW_DIR)/6_final.odb flow/views.tcl $(VIEWS_WORK)/views_func.sdc
	@mkdir -p $(VIEWS_WORK)/logs
	SPEED_GRADE=850 VIEW_NAME=kalonji_btb_850 VIEWS_SDC=$(VIEWS_WORK)/views_func.sdc VIEW_CORNER=SS VIEW_MODE=func \
		$(VIEWS_RUN) 2>&1 | tee $(VIEWS_WORK)/logs/views_850_func.log
	@if grep -n -E '^[[:space:]]*source[[:space:]]|/opt/signoff' $@; then echo "$(notdir $@) still sources a file"; exit 1; fi

$(VIEWS_WORK)/kalonji_btb.%.sdc: $(FLOW_DIR)/6_final.odb flow/views.tcl $(VIEWS_WORK)/views_%.sdc
	@mkdir -p $(VIEWS_WORK)/logs
	SPEED_GRADE=800 VIEW_NAME=kalonji_btb VIEWS_SDC=$(VIEWS_WORK)/views_$*.sdc VIEW_CORNER=SS VIEW_MODE=$* \
		$(VIEWS_RUN) 2>&1 | tee $(VIEWS_WORK)/logs/views_800_$*.log
	@if grep -n -E '^[[:space:]]*source[[:space:]]|/opt/signoff' $@; then echo "$(notdir $@) still sources a file"; exit 1; fi

# Spare map: one line a spare cell, and the group table of the integration notes
$(VIEWS_WORK)/kalonji_btb.spares.txt: $(FLOW_DIR)/6_final.odb scripts/spare_map.tcl
	@mkdir -p $(VIEWS_WORK)/logs
	ODB=$< MAP=$@ TABLE=$(VIEWS_WORK)/spare_map.rst $(OPENROAD) -no_init -no_splash -exit scripts/spare_map.tcl \
		2>&1 | tee $(VIEWS_WORK)/logs/spare_map.log

# Layout, netlist and parasitics, kept in the build only
$(VIEWS_DIR)/kalonji_btb.gds: $(FLOW_DIR)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/kalonji_btb.v: $(VIEWS_WORK)/kalonji_btb.v
	cp $< $@

$(VIEWS_DIR)/kalonji_btb.spef: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(VIEWS_DIR)
	cp $(FLOW_DIR)/6_final.spef $@

# Committed views
# Sign-off holds each copy under views/ equal to its twin in build/views, so the header names
# no run, date or path and a rebuild of the same database gives the same bytes.
COMMITTED_VIEWS_DIR := views
COMMITTED_VIEWS := kalonji_btb.lef kalonji_btb.shift.sdc kalonji_btb.spares.txt \
	$(foreach grade,$(VIEW_GRADES),$(call view_name,$(grade)).func.sdc \
		$(foreach corner,$(VIEW_CORNERS),$(call view_name,$(grade))_$(corner).lib))

$(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)): $(VIEWS_DIR)/%: $(VIEWS_WORK)/% scripts/committed_view.sh
	scripts/committed_view.sh $< $@

# Only update-views writes views/, so that sign-off compares the committed copies with a new build.
.PHONY: update-views
update-views: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $^ $(COMMITTED_VIEWS_DIR)/
	cp $(VIEWS_WORK)/spare_map.rst doc/spare_map.rst

check-views-bad: $(FLOW_DIR)/6_final.odb
	@mkdir -p $(CHECKS_DIR)/views
	@if $(CHECK_ENV) ODB=$< BAD_LEF=$(CHECKS_DIR)/views/unsplit.lef $(OPENROAD) -no_init -no_splash -exit \
		tests/cases/views/unsplit_abstract.tcl 2>&1 | tee $(CHECKS_DIR)/views/bad.log; then \
		echo "check-views-bad: the check passed an unsplit abstract"; exit 1; fi
	@grep -q '^FAIL corridor' $(CHECKS_DIR)/views/bad.log && grep -q '^FAIL keep-out' $(CHECKS_DIR)/views/bad.log
	@echo "check-views-bad: the check failed as expected"

.PHONY: views check-views-bad
views: $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(VIEWS_DIR)/kalonji_btb.gds \
	$(VIEWS_DIR)/kalonji_btb.v $(VIEWS_DIR)/kalonji_btb.spef
	@ls $(VIEWS_DIR)

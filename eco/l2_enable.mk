# Release 1.2: the L2 lookup enable, as an ECO on release 1.1's final database
# The frozen sources stay as they are; the patch is applied to a copy under build/.

ECO_DIR := $(CURDIR)/build/eco/l2_enable
ECO_SRC := $(ECO_DIR)/src
ECO_FLOW := $(ECO_DIR)/flow
ECO_PATCH := eco/l2_enable.patch
ECO_SCRIPTS := eco/l2_enable.tcl eco/l2_enable_route.tcl eco/l2_enable_finish.tcl

# Patched copy of the RTL, bench and design description
$(ECO_DIR)/source.stamp: FORCE
	$(call stamp,$(ECO_PATCH) design.json $(wildcard rtl/*.sv tb/*.sv))

$(ECO_SRC)/design.json: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) --no-backup-if-mismatch < $(ECO_PATCH)

# Synthesis of the patched RTL, the reference for equivalence
# The frozen flow's synthesis runs with its own folder and the copy's file list, and its stamp
# decides whether anything is built.
.PHONY: eco-synth
eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW) NUM_CORES=$(NUM_CORES) \
		RTL_FILES="$$($(PYTHON) -c 'import json; print(" ".join(json.load(open("$<"))["files"]))')" synth

# The synthesis above reads this file again with FLOW_DIR in the ECO's folder, where the rules
# below would stand in for the release flow's own.
ifneq ($(FLOW_DIR),$(ECO_FLOW))

# ECO stage: new cells, placement, route of the changed nets, then the final database
ECO_ENV := PLATFORM_DIR=$(PLATFORM_DIR) FLOW_SCRIPTS=$(CURDIR)/flow ECO_SCRIPTS=$(CURDIR)/eco \
	FUNC_SDC=$(FUNC_SDC) ECO_START=$(FLOW_DIR)/6_final.odb ECO_DIR=$(ECO_FLOW)

$(ECO_FLOW)/eco.stamp: $(FLOW_DIR)/6_final.odb FORCE
	$(call stamp,$< $(ECO_SCRIPTS) $(FUNC_SDC) $(STAGE_COMMON) flow/dfm.tcl flow/guards.tcl flow/stage_reports.tcl flow/trunk.tcl flow/extract.tcl)

$(ECO_FLOW)/6_final.odb: $(ECO_FLOW)/eco.stamp
	@mkdir -p $(ECO_FLOW)/logs
	$(ECO_ENV) $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit eco/l2_enable.tcl 2>&1 | tee $(ECO_FLOW)/logs/eco.log
	$(ECO_ENV) $(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit eco/l2_enable_finish.tcl 2>&1 | tee $(ECO_FLOW)/logs/eco_finish.log

$(ECO_FLOW)/6_final.def: $(ECO_FLOW)/6_final.odb
	@test -f $@ || { echo "$@ is missing: run the ECO stage again"; exit 1; }

# GDS, as for release 1.1
$(ECO_FLOW)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(ECO_FLOW)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KLAYOUT_LEFS) --reference-dir $(ECO_FLOW)

$(ECO_FLOW)/6_final.gds: $(ECO_FLOW)/6_final.def $(ECO_FLOW)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram_256x64' $(KLAYOUT) -zz -rd design_name=kalonji_btb -rd in_def=$< \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_FLOW)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO_FLOW)/logs/gds.log
	@if grep -q '^\[ERROR\]\|^ERROR' $(ECO_FLOW)/logs/gds.log; then echo "gds: the merge reported errors"; exit 1; fi

.PHONY: eco-source eco-final
eco-source: $(ECO_SRC)/design.json
eco-final: $(ECO_FLOW)/6_final.odb $(ECO_FLOW)/6_final.def $(ECO_FLOW)/6_final.gds eco-synth

# Hand-off views of release 1.2, built from the ECO database by the release flow's views script
ECO_VIEWS_DIR := $(ECO_DIR)/views
ECO_VIEWS_WORK := $(ECO_VIEWS_DIR)/work
ECO_VIEWS_RUN = $(FLOW_ENV) FLOW_DIR=$(ECO_FLOW) VIEWS_DIR=$(ECO_VIEWS_WORK) $(OPENROAD) -no_init -no_splash -exit flow/views.tcl

$(ECO_VIEWS_WORK)/kalonji_btb_%.lib: $(ECO_FLOW)/6_final.odb flow/views.tcl flow/views_lef.tcl flow/dfm.tcl $(VIEWS_WORK)/views_func.sdc
	@mkdir -p $(ECO_VIEWS_WORK)/logs
	VIEWS_SDC=$(VIEWS_WORK)/views_func.sdc VIEW_CORNER=$* $(ECO_VIEWS_RUN) 2>&1 | tee $(ECO_VIEWS_WORK)/logs/views_$*.log

$(ECO_VIEWS_WORK)/kalonji_btb.lef $(ECO_VIEWS_WORK)/kalonji_btb.v: $(ECO_VIEWS_WORK)/kalonji_btb_SS.lib
	@test -f $@ || { echo "$(notdir $@) is missing: remove $< and run make eco-views again"; exit 1; }

$(ECO_VIEWS_WORK)/kalonji_btb.%.sdc: $(ECO_FLOW)/6_final.odb flow/views.tcl $(VIEWS_WORK)/views_%.sdc
	@mkdir -p $(ECO_VIEWS_WORK)/logs
	VIEWS_SDC=$(VIEWS_WORK)/views_$*.sdc VIEW_CORNER=SS VIEW_MODE=$* $(ECO_VIEWS_RUN) 2>&1 | tee $(ECO_VIEWS_WORK)/logs/views_$*.log
	@if grep -n -E '^[[:space:]]*source[[:space:]]|/opt/signoff' $@; then echo "$(notdir $@) still sources a file"; exit 1; fi

$(ECO_VIEWS_DIR)/kalonji_btb.gds: $(ECO_FLOW)/6_final.gds
	cp $< $@

$(ECO_VIEWS_DIR)/kalonji_btb.v: $(ECO_VIEWS_WORK)/kalonji_btb.v
	cp $< $@

$(ECO_VIEWS_DIR)/kalonji_btb.spef: $(ECO_FLOW)/6_final.odb
	cp $(ECO_FLOW)/6_final.spef $@

$(addprefix $(ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS)): $(ECO_VIEWS_DIR)/%: $(ECO_VIEWS_WORK)/% scripts/committed_view.sh
	scripts/committed_view.sh $< $@

# Committed copies for release 1.2 live in views/l2_enable, beside release 1.1's.
ECO_COMMITTED_VIEWS_DIR := views/l2_enable

.PHONY: eco-views update-eco-views
eco-views: $(addprefix $(ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(ECO_VIEWS_DIR)/kalonji_btb.gds \
	$(ECO_VIEWS_DIR)/kalonji_btb.v $(ECO_VIEWS_DIR)/kalonji_btb.spef
	@ls $(ECO_VIEWS_DIR)

update-eco-views: $(addprefix $(ECO_VIEWS_DIR)/,$(COMMITTED_VIEWS))
	@mkdir -p $(ECO_COMMITTED_VIEWS_DIR)
	cp $^ $(ECO_COMMITTED_VIEWS_DIR)/

# Own checks on the ECO database
# The checks of release 1.1 run again on the ECO's database, netlists and patched RTL. Their bad
# inputs are built from release 1.1's databases and run with release 1.1's checks.
ECO_CHECKS_DIR := $(CURDIR)/build/checks/l2_enable
ECO_SIGNOFF_OUT := build/signoff/kalonji_btb_l2_enable
ECO_CHECK_ARGS := CHECKS_DIR=$(ECO_CHECKS_DIR) CHECK_ODB=$(ECO_FLOW)/6_final.odb FINAL_ODB=$(ECO_FLOW)/6_final.odb \
	CTS_ODB=$(ECO_FLOW)/6_final.odb

.PHONY: eco-own-checks eco-check-fourstate
eco-check-fourstate: eco-synth $(ECO_FLOW)/6_final.odb
	status=0; \
	scripts/fourstate.sh --rtl-root $(ECO_SRC) --work $(ECO_CHECKS_DIR)/fourstate/rtl || status=1; \
	scripts/fourstate.sh --rtl-root $(ECO_SRC) --work $(ECO_CHECKS_DIR)/fourstate/synth $(ECO_FLOW)/1_synth.v || status=1; \
	scripts/fourstate.sh --rtl-root $(ECO_SRC) --work $(ECO_CHECKS_DIR)/fourstate/final $(ECO_FLOW)/6_final.odb || status=1; \
	exit $$status

eco-own-checks: $(ECO_FLOW)/6_final.odb
	status=0; \
	$(MAKE) --no-print-directory -k $(ECO_CHECK_ARGS) check-floorplan check-scan-shift check-vt-share check-dfm \
		|| status=1; \
	$(MAKE) --no-print-directory -k $(ECO_CHECK_ARGS) check-clock-tree \
		SPEF_SLOW=$(CURDIR)/$(ECO_SIGNOFF_OUT)/parasitics/SS.spef \
		SPEF_TYPICAL=$(CURDIR)/$(ECO_SIGNOFF_OUT)/parasitics/TT.spef \
		SPEF_FAST=$(CURDIR)/$(ECO_SIGNOFF_OUT)/parasitics/FF.spef || status=1; \
	$(MAKE) --no-print-directory eco-check-fourstate || status=1; \
	exit $$status

# Picture of the changed area
.PHONY: eco-image
eco-image: $(ECO_FLOW)/6_final.odb
	QT_QPA_PLATFORM=offscreen ECO_DIR=$(ECO_FLOW) $(OPENROAD) -gui -no_init -no_splash eco/l2_enable_image.tcl \
		2>&1 | tee $(ECO_FLOW)/logs/image.log

endif

# Own checks: what the sign-off command does not measure, each with a bad input that must fail

CHECKS_DIR ?= $(CURDIR)/build/checks
PLACE_ODB ?= $(FLOW_DIR)/3_place.odb
CTS_ODB ?= $(FLOW_DIR)/4_cts.odb
FINAL_ODB ?= $(FLOW_DIR)/6_final.odb

# Four-state reset
.PHONY: check-fourstate check-fourstate-synth check-fourstate-final check-fourstate-bad
check-fourstate:
	scripts/fourstate.sh --work $(CHECKS_DIR)/fourstate/rtl

check-fourstate-synth: $(FLOW_DIR)/1_synth.v
	scripts/fourstate.sh --work $(CHECKS_DIR)/fourstate/synth $<

check-fourstate-final: $(FINAL_ODB)
	scripts/fourstate.sh --work $(CHECKS_DIR)/fourstate/final $<

check-fourstate-bad:
	rm -rf $(CHECKS_DIR)/fourstate/bad_rtl
	mkdir -p $(CHECKS_DIR)/fourstate/bad_rtl
	cp -r rtl $(CHECKS_DIR)/fourstate/bad_rtl/
	patch -s -d $(CHECKS_DIR)/fourstate/bad_rtl -p1 < tests/cases/fourstate/buffer_valid_without_reset.patch
	@if scripts/fourstate.sh --rtl-root $(CHECKS_DIR)/fourstate/bad_rtl --work $(CHECKS_DIR)/fourstate/bad | tee $(CHECKS_DIR)/fourstate/bad.log; then \
		echo "check-fourstate-bad: the check passed a bad input"; exit 1; fi
	@grep -q '^FAIL pred_valid' $(CHECKS_DIR)/fourstate/bad.log
	@echo "check-fourstate-bad: the check failed as expected"

# Scan shift through every chain
.PHONY: check-scan-shift check-scan-shift-bad
check-scan-shift: $(CHECK_ODB)
	scripts/scan_shift.sh --work $(CHECKS_DIR)/scan_shift/$(basename $(notdir $<)) $<

check-scan-shift-bad: $(PLACE_ODB)
	@mkdir -p $(CHECKS_DIR)/scan_shift/bad
	@for break in enable link; do \
		ODB=$< BAD_ODB=$(CHECKS_DIR)/scan_shift/bad/$$break.odb BREAK=$$break \
			$(OPENROAD) -no_init -no_splash -exit tests/cases/scan_shift/break_chain.tcl; \
		if scripts/scan_shift.sh --work $(CHECKS_DIR)/scan_shift/bad_$$break $(CHECKS_DIR)/scan_shift/bad/$$break.odb \
			| tee $(CHECKS_DIR)/scan_shift/bad/$$break.log; then \
			echo "check-scan-shift-bad: the check passed a chain broken by BREAK=$$break"; exit 1; fi; \
	done
	@test "$$(grep -c '^FAIL chain' $(CHECKS_DIR)/scan_shift/bad/enable.log)" -eq 1
	@grep -q '^FAIL scan-trace' $(CHECKS_DIR)/scan_shift/bad/link.log
	@echo "check-scan-shift-bad: the check failed as expected"

# SLVT share
.PHONY: check-vt-share check-vt-share-synth check-vt-share-bad
check-vt-share: $(CHECK_ODB)
	ODB=$< $(OPENROAD) -no_init -no_splash -exit scripts/vt_share.tcl

check-vt-share-synth: $(FLOW_DIR)/1_synth.v
	NETLIST=$< PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -no_init -no_splash -exit scripts/vt_share.tcl

check-vt-share-bad: $(PLACE_ODB)
	@mkdir -p $(CHECKS_DIR)/vt_share
	ODB=$< BAD_ODB=$(CHECKS_DIR)/vt_share/slvt_heavy.odb $(OPENROAD) -no_init -no_splash -exit tests/cases/vt_share/swap_to_slvt.tcl
	@if ODB=$(CHECKS_DIR)/vt_share/slvt_heavy.odb $(OPENROAD) -no_init -no_splash -exit scripts/vt_share.tcl | tee $(CHECKS_DIR)/vt_share/bad.log; then \
		echo "check-vt-share-bad: the check passed a bad input"; exit 1; fi
	@grep -q '^FAIL slvt-share' $(CHECKS_DIR)/vt_share/bad.log
	@echo "check-vt-share-bad: the check failed as expected"

# Clock skew and insertion delay over flip-flop and SRAM clock pins
# SPEF_SLOW, SPEF_TYPICAL and SPEF_FAST are read when set in the environment.
.PHONY: check-clock-tree check-clock-tree-bad
check-clock-tree: $(CTS_ODB)
	$(CHECK_ENV) ODB=$< $(OPENROAD) -no_init -no_splash -exit scripts/clock_tree.tcl

check-clock-tree-bad: $(PLACE_ODB) $(CTS_ODB)
	@mkdir -p $(CHECKS_DIR)/clock_tree
	@if $(CHECK_ENV) ODB=$(PLACE_ODB) $(OPENROAD) -no_init -no_splash -exit scripts/clock_tree.tcl | tee $(CHECKS_DIR)/clock_tree/no_tree.log; then \
		echo "check-clock-tree-bad: the check passed a database without a tree"; exit 1; fi
	@grep -q '^FAIL slow: no clock tree' $(CHECKS_DIR)/clock_tree/no_tree.log
	ODB=$(CTS_ODB) BAD_ODB=$(CHECKS_DIR)/clock_tree/late_sram.odb $(OPENROAD) -no_init -no_splash -exit tests/cases/clock_tree/delay_sram_clock.tcl
	@if $(CHECK_ENV) ODB=$(CHECKS_DIR)/clock_tree/late_sram.odb $(OPENROAD) -no_init -no_splash -exit scripts/clock_tree.tcl | tee $(CHECKS_DIR)/clock_tree/late_sram.log; then \
		echo "check-clock-tree-bad: the check passed a late SRAM clock"; exit 1; fi
	@grep -q '^FAIL slow: skew' $(CHECKS_DIR)/clock_tree/late_sram.log
	@echo "check-clock-tree-bad: the check failed as expected"

# DFM hand-off report from the routed database
.PHONY: check-dfm check-dfm-bad
check-dfm: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)
	$(CHECK_ENV) ODB=$< $(OPENROAD) -no_init -no_splash -exit scripts/dfm_report.tcl | tee $(CHECKS_DIR)/dfm_report.txt

check-dfm-bad: $(FINAL_ODB)
	@mkdir -p $(CHECKS_DIR)/dfm
	$(CHECK_ENV) ODB=$< BAD_ODB=$(CHECKS_DIR)/dfm/bad.odb $(OPENROAD) -no_init -no_splash -exit tests/cases/dfm/make_bad.tcl
	@if $(CHECK_ENV) ODB=$(CHECKS_DIR)/dfm/bad.odb $(OPENROAD) -no_init -no_splash -exit scripts/dfm_report.tcl | tee $(CHECKS_DIR)/dfm/bad.log; then \
		echo "check-dfm-bad: the report passed a bad input"; exit 1; fi
	@grep -q '^FAIL corridor' $(CHECKS_DIR)/dfm/bad.log && grep -q '^FAIL padding' $(CHECKS_DIR)/dfm/bad.log
	@echo "check-dfm-bad: the report failed as expected"

# Abstract pins against release 1.2
# The bad input is built from release 1.2's abstract in the history, so it needs no flow run.
ABSTRACT_LEF ?= $(CURDIR)/build/views/kalonji_btb.lef
ABSTRACT_RELEASE_COMMIT := 1133ad8
ABSTRACT_RELEASE_LEF := views/l2_enable/kalonji_btb.lef
.PHONY: check-abstract check-abstract-bad
check-abstract: $(ABSTRACT_LEF)
	$(PYTHON) scripts/check_abstract.py $<

check-abstract-bad:
	@mkdir -p $(CHECKS_DIR)/abstract
	git show $(ABSTRACT_RELEASE_COMMIT):$(ABSTRACT_RELEASE_LEF) > $(CHECKS_DIR)/abstract/release_1_2.lef
	$(PYTHON) tests/cases/abstract/move_pin.py $(CHECKS_DIR)/abstract/release_1_2.lef $(CHECKS_DIR)/abstract/moved_pin.lef
	@if $(PYTHON) scripts/check_abstract.py $(CHECKS_DIR)/abstract/moved_pin.lef | tee $(CHECKS_DIR)/abstract/bad.log; then \
		echo "check-abstract-bad: the check passed a moved pin"; exit 1; fi
	@grep -q '^FAIL pin pred_addr\[5\]' $(CHECKS_DIR)/abstract/bad.log && grep -q '^FAIL order-west .*pred_addr\[5\]' $(CHECKS_DIR)/abstract/bad.log
	@echo "check-abstract-bad: the check failed as expected"

# Setup path groups
# A report, not a check: it fails only when it cannot give the table. The ODB is no prerequisite, so
# that a missing database stops the report rather than starting the flow.
PATH_GROUPS_ODB ?= $(FLOW_DIR)/5_global_route.odb
.PHONY: path-groups
path-groups:
	@mkdir -p $(FLOW_DIR)/reports
	for mode in func shift; do \
		$(CHECK_ENV) MODE=$$mode ODB=$(PATH_GROUPS_ODB) $(OPENROAD) -threads 2 -no_init -no_splash -exit \
			scripts/path_groups.tcl 2>&1 | tee $(FLOW_DIR)/reports/path_groups_$$mode.txt; \
	done

# Spare groups
.PHONY: check-spares check-spares-bad
check-spares: $(CHECK_ODB)
	$(CHECK_ENV) ODB=$< $(OPENROAD) -no_init -no_splash -exit scripts/check_spares.tcl

check-spares-bad: $(FLOW_DIR)/3_global_place.odb
	@mkdir -p $(CHECKS_DIR)/spares
	@for break in group scan_enable; do \
		ODB=$< BAD_ODB=$(CHECKS_DIR)/spares/$$break.odb BREAK=$$break \
			$(OPENROAD) -no_init -no_splash -exit tests/cases/spares/make_bad.tcl; \
		if $(CHECK_ENV) ODB=$(CHECKS_DIR)/spares/$$break.odb $(OPENROAD) -no_init -no_splash -exit scripts/check_spares.tcl \
			| tee $(CHECKS_DIR)/spares/$$break.log; then \
			echo "check-spares-bad: the check passed a bad input, BREAK=$$break"; exit 1; fi; \
	done
	@grep -q '^FAIL groups' $(CHECKS_DIR)/spares/group.log
	@grep -q '^FAIL flops' $(CHECKS_DIR)/spares/scan_enable.log
	@echo "check-spares-bad: the check failed as expected"

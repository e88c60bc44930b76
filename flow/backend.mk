# kalonji_btb back end: clock tree, routing, fill and GDS

BACKEND_COMMON := $(STAGE_COMMON) flow/dfm.tcl flow/guards.tcl flow/stage_reports.tcl
KLAYOUT ?= klayout
PYTHON_EXE ?= $(PYTHON)

# Clock tree
$(FLOW_DIR)/tree.stamp: $(FLOW_DIR)/3_place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/clock_buffers.tcl $(FUNC_SDC) $(BACKEND_COMMON),grade $(SPEED_GRADE))

$(FLOW_DIR)/4_1_tree.odb: $(FLOW_DIR)/tree.stamp
	$(call run_stage,cts)

# SRAM clock pins and repair at both corners
$(FLOW_DIR)/cts.stamp: $(FLOW_DIR)/4_1_tree.odb FORCE
	$(call stamp,$< flow/cts_repair.tcl flow/clock_buffers.tcl flow/scan_chain.tcl flow/scan_restitch.tcl $(FUNC_SDC) $(BACKEND_COMMON),grade $(SPEED_GRADE))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.stamp
	$(call run_stage,cts_repair)

# Global routing and repair on its wires
$(FLOW_DIR)/global_route.stamp: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$< flow/global_route.tcl $(FUNC_SDC) $(BACKEND_COMMON),grade $(SPEED_GRADE))

$(FLOW_DIR)/5_global_route.odb: $(FLOW_DIR)/global_route.stamp
	$(call run_stage,global_route)

# Detailed routing
$(FLOW_DIR)/route.stamp: $(FLOW_DIR)/5_global_route.odb FORCE
	$(call stamp,$< flow/route.tcl flow/trunk.tcl $(BACKEND_COMMON))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.stamp
	$(call run_stage,route)

# Timing and routing ECO on the routed database
$(FLOW_DIR)/eco.stamp: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/eco_resize.tcl flow/eco_reroute.tcl flow/trunk.tcl flow/extract.tcl $(FUNC_SDC) $(BACKEND_COMMON),grade $(SPEED_GRADE))

$(FLOW_DIR)/5_eco.odb: $(FLOW_DIR)/eco.stamp
	$(call run_stage,eco)

# Fill, final database and DEF
$(FLOW_DIR)/finish.stamp: $(FLOW_DIR)/5_eco.odb FORCE
	$(call stamp,$< $(FLOW_DIR)/5_eco.spef flow/finish.tcl flow/setup_swap.tcl $(FUNC_SDC) $(BACKEND_COMMON),grade $(SPEED_GRADE))

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/finish.stamp
	$(call run_stage,finish)

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/6_final.odb
	@test -f $@ || { echo "$@ is missing: run the finish stage again"; exit 1; }

# GDS
# The KLayout technology names its LEFs relative to the DEF's folder, so its run-time copy lives there.
# fakeram_256x64 has no layout in the kit and stays an empty cell.
KLAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS := $(foreach flavour,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FLOW_DIR)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(KLAYOUT_LEFS) --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/klayout.lyt
	@mkdir -p $(FLOW_DIR)/logs
	GDS_ALLOW_EMPTY='fakeram_256x64' $(KLAYOUT) -zz -rd design_name=kalonji_btb -rd in_def=$< \
		-rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(FLOW_DIR)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/gds.log
	@if grep -q '^\[ERROR\]\|^ERROR' $(FLOW_DIR)/logs/gds.log; then echo "gds: the merge reported errors"; exit 1; fi

# Layout and congestion pictures
.PHONY: images
images: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/5_global_route.odb
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	for picture in layout congestion units; do \
		PICTURE=$$picture QT_QPA_PLATFORM=offscreen $(FLOW_ENV) $(OPENROAD) -threads $(NUM_CORES) -gui -no_init -no_splash \
			flow/images.tcl 2>&1 | tee $(FLOW_DIR)/logs/images_$$picture.log; \
	done

.PHONY: cts global-route route eco final gds
cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_global_route.odb
route: $(FLOW_DIR)/5_route.odb
eco: $(FLOW_DIR)/5_eco.odb
final: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.gds
gds: $(FLOW_DIR)/6_final.gds

# B0 revision by ECO on the routed A0 database

# Repair targets in ps, and the cells that the repair adds
# The slew target is 5 ps under B0's 100 ps limit, because a resized or new cell's nets are rerouted after they are
# judged. Hold gets 1 ps over B0's 10 ps uncertainty, since these are the wires that sign-off extracts.
B0_SLEW_TARGET = 95
B0_HOLD_MARGIN = 1
B0_SETUP_MARGIN = 5
B0_SLEW_BUFFER = BUFx4_ASAP7_75t_R
B0_HOLD_BUFFER = HB1xp67_ASAP7_75t_R
B0_THREADS = 4
B0_ROUTE_TRIES = 5

B0_ENGINE := $(BUILD)/pcd_engine_b0
B0_ENGINE_SDC := constraints/pcd_engine_b0.sdc
B0_ENGINE_VIEWS := $(B0_ENGINE)/pcd_engine.lef $(foreach corner,SS TT FF,$(B0_ENGINE)/pcd_engine_$(corner).lib)

# Run an ECO script, or a flow script at the B0 thread count
b0_openroad = /usr/bin/time -v -o $(@D)/$(1).time openroad -no_init -no_splash -exit -threads $(B0_THREADS) -log $(@D)/$(1).log $(2) > /dev/null
b0_stage = THREADS=$(B0_THREADS) STAGE_SCRIPT=$(2) $(call b0_openroad,$(1),eco/with_threads.tcl)

.PHONY: engine-b0 engine-b0-views

engine-b0: $(B0_ENGINE)/6_final.gds $(B0_ENGINE)/b0_changes.txt $(B0_ENGINE)/b0_exposure.txt $(B0_ENGINE_VIEWS)

engine-b0-views: $(B0_ENGINE_VIEWS)

# Engine repair on the A0 wires, with the incremental global route
$(B0_ENGINE)/5_3_grt.odb: $(ENGINE)/6_final.odb $(ENGINE)/6_final.spef $(B0_ENGINE_SDC) constraints/pcd_engine.sdc \
	$(BACKEND_TCL) flow/vt_swap.tcl eco/b0_repair.tcl
	@mkdir -p $(@D)
	DESIGN=pcd_engine OUT_DIR=$(@D) A0_DIR=$(ENGINE) SDC_FILE=$(B0_ENGINE_SDC) THREADS=$(B0_THREADS) \
	SLEW_TARGET_PS=$(B0_SLEW_TARGET) HOLD_MARGIN_PS=$(B0_HOLD_MARGIN) SETUP_MARGIN_PS=$(B0_SETUP_MARGIN) \
	SLEW_BUFFER=$(B0_SLEW_BUFFER) HOLD_BUFFER=$(B0_HOLD_BUFFER) $(call b0_openroad,5_3_grt,eco/b0_repair.tcl)

# Engine detailed route of the touched nets
$(B0_ENGINE)/5_3_eco.odb: $(B0_ENGINE)/5_3_grt.odb flow/eco_route.tcl flow/eco_route.sh
	OUT_DIR=$(@D) THREADS=$(B0_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_TRIES=$(B0_ROUTE_TRIES) \
	ROUTE_FROM=5_3_grt ROUTE_TO=5_3_eco flow/eco_route.sh 2>&1 | tee $(@D)/5_3_route.out

# Engine fill, final database, netlist and SPEF
$(B0_ENGINE)/6_final.odb: $(B0_ENGINE)/5_3_eco.odb $(B0_ENGINE_SDC) $(BACKEND_TCL) flow/finish.tcl eco/with_threads.tcl
	DESIGN=pcd_engine OUT_DIR=$(@D) SDC_FILE=$(B0_ENGINE_SDC) FINISH_SOURCE=5_3_eco $(call b0_stage,6_final,flow/finish.tcl)

$(B0_ENGINE)/6_final.def $(B0_ENGINE)/6_final.v $(B0_ENGINE)/6_final.spef: $(B0_ENGINE)/6_final.odb

# Engine changes against A0, and B0 exposure left
$(B0_ENGINE)/b0_changes.txt: $(B0_ENGINE)/6_final.odb $(ENGINE)/6_final.odb flow/b0_counts.tcl eco/b0_changes.tcl
	DESIGN=pcd_engine OUT_DIR=$(@D) A0_DIR=$(ENGINE) $(call b0_openroad,b0_changes,eco/b0_changes.tcl)

$(B0_ENGINE)/b0_exposure.txt: $(B0_ENGINE)/6_final.odb $(B0_ENGINE_SDC) flow/b0_exposure.tcl flow/b0_counts.tcl
	DESIGN=pcd_engine OUT_DIR=$(@D) SDC_FILE=$(B0_ENGINE_SDC) $(call b0_stage,b0_exposure,flow/b0_exposure.tcl)

# Engine GDS
$(B0_ENGINE)/6_final.gds: $(B0_ENGINE)/6_final.odb flow/stream_gds.py
	DESIGN=pcd_engine OUT_DIR=$(@D) /usr/bin/time -v -o $(@D)/6_gds.time $(PYTHON_EXE) flow/stream_gds.py > $(@D)/6_gds.log 2>&1

# Engine B0 views, one session a corner
$(B0_ENGINE)/pcd_engine_%.lib: $(B0_ENGINE)/6_final.odb flow/abstract.tcl $(B0_ENGINE_SDC) constraints/pcd_engine.sdc
	DESIGN=pcd_engine OUT_DIR=$(@D) SDC_FILE=$(B0_ENGINE_SDC) CORNER=$* $(call b0_stage,views_$*,flow/abstract.tcl)

$(B0_ENGINE)/pcd_engine.lef: $(B0_ENGINE)/pcd_engine_TT.lib

# Top on the B0 engine's views
B0_TOP := $(BUILD)/pcd_top_b0
B0_TOP_SDC := constraints/pcd_top_b0.sdc
B0_ENGINE_LEF := $(B0_ENGINE)/pcd_engine.lef

.PHONY: b0 top-b0

b0: engine-b0 top-b0

top-b0: $(B0_TOP)/6_final.gds $(B0_TOP)/b0_changes.txt $(B0_TOP)/b0_exposure.txt

# Top repair on the A0 wires, with the incremental global route on A0's layers
$(B0_TOP)/5_3_grt.odb: $(TOP)/6_final.odb $(TOP)/6_final.spef $(B0_TOP_SDC) constraints/pcd_top.sdc $(B0_ENGINE_VIEWS) \
	$(BACKEND_TCL) flow/b0_counts.tcl flow/vt_swap.tcl eco/b0_repair.tcl
	@mkdir -p $(@D)
	DESIGN=pcd_top OUT_DIR=$(@D) A0_DIR=$(TOP) SDC_FILE=$(B0_TOP_SDC) ENGINE_LEF=$(B0_ENGINE_LEF) THREADS=$(B0_THREADS) \
	SLEW_TARGET_PS=$(B0_SLEW_TARGET) HOLD_MARGIN_PS=$(B0_HOLD_MARGIN) SETUP_MARGIN_PS=$(B0_SETUP_MARGIN) \
	SLEW_BUFFER=$(B0_SLEW_BUFFER) HOLD_BUFFER=$(B0_HOLD_BUFFER) ROUTE_TOP_LAYER=$(TOP_MAX_LAYER) \
	GRT_TOP_LAYER=$(TOP_GRT_TOP_LAYER) PLACE_MAX_DISPLACEMENT="$(TOP_PLACE_MAX_DISPLACEMENT)" \
	$(call b0_openroad,5_3_grt,eco/b0_repair.tcl)

# Top detailed route of the touched nets, held to the top's layers
$(B0_TOP)/5_3_eco.odb: $(B0_TOP)/5_3_grt.odb flow/eco_route.tcl flow/eco_route.sh
	OUT_DIR=$(@D) THREADS=$(B0_THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_TRIES=$(B0_ROUTE_TRIES) \
	ROUTE_TOP_LAYER=$(TOP_MAX_LAYER) ROUTE_FROM=5_3_grt ROUTE_TO=5_3_eco flow/eco_route.sh 2>&1 | tee $(@D)/5_3_route.out

# Top fill, final database, netlist and SPEF
$(B0_TOP)/6_final.odb: $(B0_TOP)/5_3_eco.odb $(B0_TOP_SDC) $(B0_ENGINE_VIEWS) $(BACKEND_TCL) flow/finish.tcl \
	eco/with_threads.tcl
	DESIGN=pcd_top OUT_DIR=$(@D) SDC_FILE=$(B0_TOP_SDC) ENGINE_LEF=$(B0_ENGINE_LEF) FINISH_SOURCE=5_3_eco \
	$(call b0_stage,6_final,flow/finish.tcl)

$(B0_TOP)/6_final.def $(B0_TOP)/6_final.v $(B0_TOP)/6_final.spef: $(B0_TOP)/6_final.odb

# Top changes against A0, and B0 exposure left
$(B0_TOP)/b0_changes.txt: $(B0_TOP)/6_final.odb $(TOP)/6_final.odb flow/b0_counts.tcl eco/b0_changes.tcl
	DESIGN=pcd_top OUT_DIR=$(@D) A0_DIR=$(TOP) $(call b0_openroad,b0_changes,eco/b0_changes.tcl)

$(B0_TOP)/b0_exposure.txt: $(B0_TOP)/6_final.odb $(B0_TOP_SDC) $(B0_ENGINE_VIEWS) flow/b0_exposure.tcl flow/b0_counts.tcl
	DESIGN=pcd_top OUT_DIR=$(@D) SDC_FILE=$(B0_TOP_SDC) ENGINE_LEF=$(B0_ENGINE_LEF) \
	$(call b0_stage,b0_exposure,flow/b0_exposure.tcl)

# Top GDS with the B0 engine's layout
$(B0_TOP)/6_final.gds: $(B0_TOP)/6_final.odb $(B0_ENGINE)/6_final.gds $(B0_ENGINE_LEF) flow/stream_gds.py
	DESIGN=pcd_top OUT_DIR=$(@D) BLOCK_LEFS=$(B0_ENGINE_LEF) BLOCK_GDS=$(B0_ENGINE)/6_final.gds \
	/usr/bin/time -v -o $(@D)/6_gds.time $(PYTHON_EXE) flow/stream_gds.py > $(@D)/6_gds.log 2>&1

# Fennimore-PCD physical flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include flow/settings.mk

FLOW_HOME ?= /opt/orfs/flow
PDK_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
BUILD ?= build
ENGINE_JSON ?= designs/pcd_engine.json
TOP_JSON ?= designs/pcd_top.json
ENGINE := $(BUILD)/pcd_engine
TOP := $(BUILD)/pcd_top
PERIOD_PS := 888.8
THREADS := 8
PYTHON_EXE ?= python3

export FLOW_HOME
export FLOW_DIR := $(CURDIR)/flow
export LIB_DIR := $(CURDIR)/build/lib

design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
ENGINE_RTL := $(call design_files,$(ENGINE_JSON))
TOP_RTL := $(call design_files,$(TOP_JSON))

# Write a checksum of the inputs, and touch the file only when it changes
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a tool with its log, time and peak memory
openroad = /usr/bin/time -v -o $(@D)/$(1).time openroad -no_init -no_splash -exit -threads $(THREADS) -log $(@D)/$(1).log $(2) > /dev/null
yosys = /usr/bin/time -v -o $(@D)/$(1).time yosys -q -l $(@D)/$(1).log -c $(2) > /dev/null

.PHONY: all signoff proof libs engine-synth engine-floorplan engine-place engine-abstract engine-views engine-check ci ci-model ci-function ci-layout \
	top-synth top-floorplan top-place top-check ci-place images pictures clean FORCE
FORCE:

all: engine-gds engine-views engine-final top-gds top-final

# Run-time Liberty
# Synthesis and placement read the slow corner, and the clock tree on reads all three.
LIB_NAMES := $(foreach corner,SS TT FF,$(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
	$(notdir $(basename $(wildcard $(PDK_LIB)/asap7sc7p5t_$(group)_$(vt)_$(corner)_nldm_*.lib.gz)))) \
	$(notdir $(wildcard $(PDK_LIB)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_*.lib)))) fakeram7_64x256.lib
LIBS := $(addprefix $(LIB_DIR)/,$(LIB_NAMES))

libs: $(LIBS)

$(LIB_DIR)/%.lib: $(PDK_LIB)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(LIB_DIR)/%.lib: $(PDK_LIB)/%.lib
	@mkdir -p $(@D)
	cp $< $@

# Engine synthesis
engine-synth: $(ENGINE)/1_synth.v

$(ENGINE)/synth.sum: $(LIBS) FORCE
	$(call stamp,$(ENGINE_RTL) flow/synth.tcl,$(PERIOD_PS) $(ENGINE_RTL))

$(ENGINE)/1_synth.v: $(ENGINE)/synth.sum
	DESIGN=pcd_engine OUT_DIR=$(@D) DESIGN_JSON=$(ENGINE_JSON) CLOCK_PERIOD_PS=$(PERIOD_PS) \
	$(call yosys,1_synth,flow/synth.tcl)

# Engine floorplan
engine-floorplan: $(ENGINE)/2_floorplan.odb

$(ENGINE)/floorplan.sum: $(ENGINE)/1_synth.v FORCE
	$(call stamp,$< constraints/pcd_engine.sdc flow/views.tcl flow/floorplan_engine.tcl flow/scan_replace.tcl flow/pdn_engine.tcl, \
	$(ENGINE_CORE_UTIL) $(ENGINE_AREA_GROWTH) $(ENGINE_MACRO_HALO_X) $(ENGINE_MACRO_HALO_Y) $(ENGINE_MACRO_GAP) \
	$(ENGINE_WEST_ORIENT) $(ENGINE_EAST_ORIENT) $(ENGINE_MAX_LAYER))

$(ENGINE)/2_floorplan.odb: $(ENGINE)/floorplan.sum
	OUT_DIR=$(@D) SDC_FILE=constraints/pcd_engine.sdc CORE_UTIL=$(ENGINE_CORE_UTIL) AREA_GROWTH=$(ENGINE_AREA_GROWTH) \
	MACRO_HALO_X=$(ENGINE_MACRO_HALO_X) MACRO_HALO_Y=$(ENGINE_MACRO_HALO_Y) MACRO_GAP=$(ENGINE_MACRO_GAP) WEST_ORIENT=$(ENGINE_WEST_ORIENT) \
	EAST_ORIENT=$(ENGINE_EAST_ORIENT) MAX_LAYER=$(ENGINE_MAX_LAYER) $(call openroad,2_floorplan,flow/floorplan_engine.tcl)

# Engine placement
engine-place: $(ENGINE)/3_place.odb

$(ENGINE)/place.sum: $(ENGINE)/2_floorplan.odb FORCE
	$(call stamp,$< constraints/pcd_engine.sdc flow/views.tcl flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl, \
	$(ENGINE_PLACE_DENSITY) $(ENGINE_PLACE_TIMING) $(ENGINE_PLACE_ROUTABILITY) $(ENGINE_SCAN_CHAINS) $(ENGINE_SCAN_BASE))

$(ENGINE)/3_place.odb: $(ENGINE)/place.sum
	DESIGN=pcd_engine OUT_DIR=$(@D) SDC_FILE=constraints/pcd_engine.sdc PLACE_DENSITY=$(ENGINE_PLACE_DENSITY) \
	PLACE_TIMING=$(ENGINE_PLACE_TIMING) PLACE_ROUTABILITY=$(ENGINE_PLACE_ROUTABILITY) SCAN_CHAINS=$(ENGINE_SCAN_CHAINS) \
	SCAN_BASE=$(ENGINE_SCAN_BASE) $(call openroad,3_place,flow/place.tcl)

# Early engine views
engine-abstract: $(ENGINE)/early/pcd_engine.lib

$(ENGINE)/early/views.sum: $(ENGINE)/3_place.odb FORCE
	$(call stamp,$< constraints/pcd_engine.sdc flow/views.tcl flow/abstract.tcl,)

$(ENGINE)/early/pcd_engine.lef: $(ENGINE)/early/pcd_engine.lib

$(ENGINE)/early/pcd_engine.lib: $(ENGINE)/early/views.sum
	OUT_DIR=$(ENGINE) SDC_FILE=constraints/pcd_engine.sdc $(call openroad,views,flow/abstract.tcl)

# Engine checks
engine-check: $(ENGINE)/3_place.odb
	LEVEL=pcd_engine ODB=$< SETTINGS=flow/settings.mk openroad -no_init -no_splash -exit -threads $(THREADS) \
	scripts/check_floorplan.tcl 2>&1 | tee $(ENGINE)/check_floorplan.log

$(ENGINE)/constraints.log: $(ENGINE)/3_place.odb constraints/pcd_engine.sdc flow/check_constraints.tcl
	DESIGN=pcd_engine ODB=$< SDC_FILE=constraints/pcd_engine.sdc openroad -no_init -no_splash -exit -threads $(THREADS) \
	-log $@.tmp flow/check_constraints.tcl > /dev/null
	@if grep -E '\[(WARNING|ERROR) STA-[0-9]+\].*(not found|matched nothing|no valid objects)' $@.tmp; then \
	  echo "FAIL: an SDC constraint matches nothing"; exit 1; fi
	mv $@.tmp $@

# Engine views that the top is placed with
# The top is floorplanned and placed on the placed engine's abstract, so that it can start before the engine is
# routed. Its clock tree and every later stage read the routed engine's views, whose LEF must equal the early one.
TOP_ENGINE_LEF := $(ENGINE)/early/pcd_engine.lef
TOP_ENGINE_LIB := $(ENGINE)/early/pcd_engine.lib

# Top synthesis
top-synth: $(TOP)/1_synth.v

$(TOP)/synth.sum: $(LIBS) FORCE
	$(call stamp,$(TOP_RTL) flow/synth.tcl,$(PERIOD_PS) $(TOP_RTL))

$(TOP)/1_synth.v: $(TOP)/synth.sum
	DESIGN=pcd_top OUT_DIR=$(@D) DESIGN_JSON=$(TOP_JSON) CLOCK_PERIOD_PS=$(PERIOD_PS) BLACKBOX=pcd_engine \
	$(call yosys,1_synth,flow/synth.tcl)

# Top floorplan
top-floorplan: $(TOP)/2_floorplan.odb

$(TOP)/floorplan.sum: $(TOP)/1_synth.v $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIB) FORCE
	$(call stamp,$< $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIB) constraints/pcd_top.sdc flow/views.tcl \
	flow/floorplan_top.tcl flow/egress_stage_place.tcl flow/egress_relay.tcl flow/scan_replace.tcl flow/pdn_top.tcl, \
	$(TOP_ENGINE_CHANNEL) $(TOP_EDGE) $(TOP_BAND) $(TOP_ENGINE_HALO) $(TOP_SPINE_TRACKS) $(TOP_SPINE_TRACK_FILL) $(TOP_MAX_LAYER) $(TOP_CHANNEL_BLOCKAGE) $(TOP_SOUTH_MOUTH) $(TOP_EGRESS_SPAN) \
	$(TOP_EGRESS_RELAY))

$(TOP)/2_floorplan.odb: $(TOP)/floorplan.sum
	OUT_DIR=$(@D) SDC_FILE=constraints/pcd_top.sdc ENGINE_LEF=$(TOP_ENGINE_LEF) ENGINE_LIB=$(TOP_ENGINE_LIB) \
	ENGINE_CHANNEL=$(TOP_ENGINE_CHANNEL) TOP_EDGE=$(TOP_EDGE) TOP_BAND=$(TOP_BAND) ENGINE_HALO=$(TOP_ENGINE_HALO) SPINE_TRACKS=$(TOP_SPINE_TRACKS) \
	SPINE_TRACK_FILL=$(TOP_SPINE_TRACK_FILL) MAX_LAYER=$(TOP_MAX_LAYER) CHANNEL_BLOCKAGE=$(TOP_CHANNEL_BLOCKAGE) SOUTH_MOUTH_WIDTH=$(TOP_SOUTH_MOUTH) \
	EGRESS_SPAN=$(TOP_EGRESS_SPAN) EGRESS_RELAY=$(TOP_EGRESS_RELAY) \
	$(call openroad,2_floorplan,flow/floorplan_top.tcl)

# Top placement
top-place: $(TOP)/3_place.odb

$(TOP)/place.sum: $(TOP)/2_floorplan.odb FORCE
	$(call stamp,$< $(TOP_ENGINE_LEF) $(TOP_ENGINE_LIB) constraints/pcd_top.sdc flow/views.tcl \
	flow/place.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl,$(TOP_PLACE_DENSITY) $(TOP_PLACE_TIMING) $(TOP_PLACE_ROUTABILITY) $(TOP_SCAN_CHAINS) $(TOP_SCAN_BASE) \
	$(TOP_PLACE_MAX_DISPLACEMENT) $(TOP_SCAN_ENABLE_BAND) $(TOP_SCAN_PIVOT))

$(TOP)/3_place.odb: $(TOP)/place.sum
	DESIGN=pcd_top OUT_DIR=$(@D) SDC_FILE=constraints/pcd_top.sdc ENGINE_LEF=$(TOP_ENGINE_LEF) \
	ENGINE_LIB=$(TOP_ENGINE_LIB) PLACE_DENSITY=$(TOP_PLACE_DENSITY) PLACE_TIMING=$(TOP_PLACE_TIMING) \
	PLACE_ROUTABILITY=$(TOP_PLACE_ROUTABILITY) SCAN_CHAINS=$(TOP_SCAN_CHAINS) SCAN_BASE=$(TOP_SCAN_BASE) \
	PLACE_MAX_DISPLACEMENT="$(TOP_PLACE_MAX_DISPLACEMENT)" SCAN_ENABLE_BAND=$(TOP_SCAN_ENABLE_BAND) SCAN_PIVOT=$(TOP_SCAN_PIVOT) \
	$(call openroad,3_place,flow/place.tcl)

top-check: $(TOP)/3_place.odb
	LEVEL=pcd_top ODB=$< SETTINGS=flow/settings.mk openroad -no_init -no_splash -exit \
	-threads $(THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/check_floorplan.log

# Layout pictures
images: $(ENGINE)/place.png $(TOP)/place.png

# Units and clock structure of each final level, without fill
pictures: $(ENGINE)/units.png $(TOP)/units.png

$(BUILD)/%/units.png: $(BUILD)/%/6_final.odb flow/clock_picture.tcl flow/clock_picture.py
	ODB=$< SHAPES=$(@D)/units_shapes.txt $(if $(filter pcd_top,$*),ENGINE_LEF=$(ENGINE)/pcd_engine.lef) openroad -no_init -no_splash -exit \
	-threads $(THREADS) -log $(@D)/units.log flow/clock_picture.tcl > /dev/null
	SHAPES=$(@D)/units_shapes.txt PNG=$@ $(PYTHON_EXE) flow/clock_picture.py

$(BUILD)/%/place.png: $(BUILD)/%/3_place.odb flow/image.py
	LEVEL=$* DEF=$(@D)/3_place.def PNG=$@ ENGINE_LEF=$(TOP_ENGINE_LEF) $(PYTHON_EXE) flow/image.py

# Continuous integration
ci-place: $(ENGINE)/constraints.log engine-check

SIGNOFF_CORES := 6
CI := $(BUILD)/ci

# Run the function checks beside the layout, since each leaves half the cores idle
ci: ci-model
	$(MAKE) --no-print-directory -j2 ci-function ci-layout

ci-model: proof
	python3 model/test_model.py

# Prove that the reset synchroniser's output never falls on a clock edge, for the top's false path through the clears
proof:
	sby -f -d $(BUILD)/formal/reset_sync tests/formal/pcd_reset_sync.sby

ci-function:
	signoff run signoff/pcd_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI)/pcd_top
	signoff run signoff/pcd_engine.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(CI)/pcd_engine

ci-layout: ci-place $(TOP)/1_synth.v
	signoff run signoff/pcd_engine.toml -j $(SIGNOFF_CORES) --early $(ENGINE)/3_place.odb --out $(CI)/pcd_engine.early
	signoff run signoff/pcd_top.toml -j $(SIGNOFF_CORES) --early $(TOP)/1_synth.v --out $(CI)/pcd_top.early

-include flow/backend.mk
-include scripts/checks.mk
-include eco/b0.mk
-include flow/handoff.mk

# Whole sign-off of both revisions at both levels, then the project checks and the hand-off
# The engine runs first, because the top's check of its levels reads the engine's report. The B0 runs write to
# folders of their own beside the A0 reports.
signoff: signoff/pcd_engine_b0.toml signoff/pcd_top_b0.toml handoff-rules all engine-b0 top-b0
	signoff run signoff/pcd_engine.toml -D build=$(BUILD) -j $(SIGNOFF_CORES)
	signoff run signoff/pcd_top.toml -D build=$(BUILD) -j $(SIGNOFF_CORES)
	signoff run signoff/pcd_engine_b0.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/pcd_engine_b0
	signoff run signoff/pcd_top_b0.toml -D build=$(BUILD) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/pcd_top_b0
	$(MAKE) --no-print-directory checks check-flat
	$(MAKE) --no-print-directory handoff

clean:
	rm -rf $(ENGINE) $(TOP) $(BUILD)/pcd_engine_b0 $(BUILD)/pcd_top_b0 $(BUILD)/handoff

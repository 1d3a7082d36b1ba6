# Back end of the physical flow

# Clock tree and repair
# The SRAM clock lead and the hold margins are in ps at the fast corner. SKIP_SETUP_REPAIR=1 serves a stub whose
# timing is not meant to close.
ENGINE_MACRO_CLOCK_LEAD = 40
ENGINE_HOLD_MARGIN = 10
TOP_HOLD_MARGIN = 10
SKIP_SETUP_REPAIR ?= 0

# Clock gate clustering and splitting at the top, in sinks and um
TOP_MACRO_CLUSTERING = 10 50
TOP_GATE_SPLIT = 64 50

# Skew in ps at the slow corner beyond which a group of the engine's port registers gets a driver of its own
# The engine's tree clocked its input pin flops 57 ps after the mean at FF, and hold repair then padded those inputs
# by about 240 ps at SS, more than their setup slack (run 2026-12-23-pcd_top-route).
ENGINE_PORT_SKEW = 20

# The top's clock structure: a trunk up the centre channel and a balanced repeater tree along each region
# Depths are the levels of each region's tree, so the spine has 16 leaves about 47 um apart and each band 4 leaves
# about 188 um apart, and the repeaters stand at most CLOCK_REPEAT_UM apart.
TOP_CLOCK_STRUCTURE = spine
TOP_CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
TOP_CLOCK_REPEAT_UM = 100
TOP_CLOCK_SPINE_DEPTH = 4
TOP_CLOCK_BAND_DEPTH = 2

# Slew margin in percent of the top's repair at global route
# B0 lowers the maximum transition from 150 to 100 ps within 4% of the instances. The top's first routed run left
# 4,991 nets over 100 ps at the stock 20% margin, against 3,229 changes allowed (run 2026-12-24-pcd_top-rebuild), so
# its nets are repaired to 150 x 0.65 = 97.5 ps. The engine keeps 20%, which left it 767 such nets (1.2%).
TOP_SLEW_MARGIN = 35

# Routing
# Global routing and its repairs write 5_1_grt.odb, and detailed routing starts from it, so that a detailed route
# that stops can start again without the 20 to 50 minutes of global routing before it.
# Markers that no pass removes, such as a pin against a neighbouring macro's obstruction, keep the router to its
# last pass, so the count is capped well under the router's 64.
ROUTE_ITERATIONS = 30

# Top layer of the top's global routing, held at zero capacity
# The global router extends an engine's obstructions onto its top layer wherever they reach the layer below, so with
# M7 on top it saw no capacity over any engine. With M8 on top at zero capacity, M7 opens over the engines, and the
# detailed router is held to TOP_MAX_LAYER.
TOP_GRT_TOP_LAYER = M8

# Double width and spacing on the nets of the top's clock structure (run 2026-12-23-pcd_top-gds)
# Off: with the rule set before global routing, the router dropped it from a net after each 15 congestion
# iterations and started again, on every trunk-like clock net (stopped after 56 minutes, run
# 2026-12-24-pcd_top-rebuild) and on the structure's 214 nets alone (stopped after 46 minutes, run
# 2026-12-25-pcd_top-spine). The engine's trunks are short and keep the default rule.
TOP_CLOCK_TRUNK_SPACING = 0

# Clear the double spacing that the tree builder gives its root nets at the top, for the same restart loop
TOP_CLEAR_CLOCK_NDR = 1

# Balance the top's clock leaves again on the global routes (flow/grt_balance.tcl)
# Balanced on placement estimates, the leaves' mean arrivals spread from 687 to 786 ps at SS on the routes, and
# from 729 to 753 ps once balanced on them (run 2026-12-26-pcd_top-grt-balance).
TOP_GRT_BALANCE = 1

# Setup and hold margins in ps of the repair on the extracted routes
# The engine's routed database missed setup by 0.9 ps on one input, which a repair on the placement or global-route
# estimates cannot see (run 2026-12-24-pcd_top-rebuild). The engine keeps at least 21 ps at SS, which it had when
# the top was first timed flat against it, because flat timing reads a block's paths a few ps worse than the block
# alone. Only real hold misses are repaired here, because a hold buffer needs the detailed router on the routed
# database, which stopped there on an untouched pin (DRT-1231).
REPAIR_SETUP_MARGIN = 22
REPAIR_HOLD_MARGIN = 0
REPAIR_ROUTE_TRIES = 5

# The same at the top, which is signed off on its own routes, with no level above it. Its global route missed hold
# at FF on 1,761 endpoints, so its hold repair may add buffers up to 5% of its instances, where the engine's stops
# at 1% (run 2026-12-26-pcd_top-egress-spread).
TOP_REPAIR_SETUP_MARGIN = 5
TOP_REPAIR_HOLD_MARGIN = 0
TOP_REPAIR_HOLD_BUFFERS = 5
# Rounds of Vt swaps on the worst path before the resizer. Each took about 20 s at the top, whose repair would have
# spent hours in them at the default of 300, which the engine keeps (run 2026-12-26-pcd_top-egress-spread).
TOP_REPAIR_SWAP_ROUNDS = 20
# Resizer moves held back at the top, where rebuffering a routed net stopped the repair with RSZ-0074
TOP_REPAIR_SETUP_OPTIONS = -skip_buffering
# Route every signal net of the top again after its routed repair, from the repair's global routes. The router's
# first pass covers the whole top however few nets changed, and three tries of a route of the changes alone stopped
# on DRT-1231 at untouched flops' pins after up to 1 h 46 min each (run 2026-12-26-pcd_top-routed-balance).
TOP_REPAIR_ROUTE_ALL = 1
# Balance the top's clock bands and engine branches again on the extracted routes (flow/routed_balance.tcl)
# Balanced on the global routes, the south and north bands came out 82.3 and 55.7 ps before the spine's mean at SS
# on the extracted wires (run 2026-12-26-pcd_top-egress-spread), and the engines, whose branches that balance leaves
# alone, came out early at both corners (run 2026-12-26-pcd_top-egress-relay).
TOP_ROUTED_BALANCE = 1

BACKEND_TCL := flow/corners.tcl
ENGINE_VIEWS := $(ENGINE)/pcd_engine.lef $(foreach corner,SS TT FF,$(ENGINE)/pcd_engine_$(corner).lib)

.PHONY: engine-cts engine-route engine-repair engine-final engine-gds engine-views top-cts top-route top-repair top-swap top-final \
	top-gds

# Engine clock tree
engine-cts: $(ENGINE)/4_cts.odb

$(ENGINE)/cts.sum: $(ENGINE)/3_place.odb FORCE
	$(call stamp,$< constraints/pcd_engine.sdc $(BACKEND_TCL) flow/cts.tcl flow/clock_edit.tcl flow/cts_skew.tcl, \
	$(ENGINE_MACRO_CLOCK_LEAD) $(ENGINE_HOLD_MARGIN) $(SKIP_SETUP_REPAIR) $(ENGINE_PORT_SKEW))

$(ENGINE)/4_cts.odb: $(ENGINE)/cts.sum
	DESIGN=pcd_engine OUT_DIR=$(@D) SDC_FILE=constraints/pcd_engine.sdc MACRO_CLOCK_LEAD=$(ENGINE_MACRO_CLOCK_LEAD) \
	PORT_SKEW_PS=$(ENGINE_PORT_SKEW) HOLD_MARGIN_PS=$(ENGINE_HOLD_MARGIN) SKIP_SETUP_REPAIR=$(SKIP_SETUP_REPAIR) $(call openroad,4_cts,flow/cts.tcl)

# Engine routing
engine-route: $(ENGINE)/5_route.odb

$(ENGINE)/route.sum: $(ENGINE)/4_cts.odb FORCE
	$(call stamp,$< constraints/pcd_engine.sdc $(BACKEND_TCL) flow/route.tcl, \
	$(ENGINE_MAX_LAYER) $(ENGINE_HOLD_MARGIN) $(SKIP_SETUP_REPAIR))

$(ENGINE)/5_1_grt.odb: $(ENGINE)/route.sum
	DESIGN=pcd_engine OUT_DIR=$(@D) SDC_FILE=constraints/pcd_engine.sdc ROUTE_TOP_LAYER=$(ENGINE_MAX_LAYER) \
	HOLD_MARGIN_PS=$(ENGINE_HOLD_MARGIN) SKIP_SETUP_REPAIR=$(SKIP_SETUP_REPAIR) $(call openroad,5_1_grt,flow/route.tcl)

$(ENGINE)/droute.sum: $(ENGINE)/5_1_grt.odb FORCE
	$(call stamp,$< flow/droute.tcl,$(ROUTE_ITERATIONS))

$(ENGINE)/5_route.odb: $(ENGINE)/droute.sum
	OUT_DIR=$(@D) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) $(call openroad,5_route,flow/droute.tcl)

# Engine timing repair on the extracted routes
engine-repair: $(ENGINE)/5_2_repair.odb

$(ENGINE)/repair.sum: $(ENGINE)/5_route.odb FORCE
	$(call stamp,$< constraints/pcd_engine.sdc $(BACKEND_TCL) flow/extract.tcl flow/routed_repair.tcl \
	flow/eco_route.sh flow/eco_route.tcl,$(REPAIR_SETUP_MARGIN) $(REPAIR_HOLD_MARGIN) $(ROUTE_ITERATIONS) $(REPAIR_ROUTE_TRIES))

# The repair writes 5_2_repair.odb itself when it only swapped Vt in place, and 5_2_repair_grt.odb for the detailed
# route otherwise.
$(ENGINE)/5_2_repair.odb: $(ENGINE)/repair.sum
	OUT_DIR=$(@D) EXTRACT_STAGE=5_route $(call openroad,5_2_extract,flow/extract.tcl)
	rm -f $(@D)/5_2_repair_grt.odb
	DESIGN=pcd_engine OUT_DIR=$(@D) SDC_FILE=constraints/pcd_engine.sdc REPAIR_SETUP_MARGIN_PS=$(REPAIR_SETUP_MARGIN) \
	REPAIR_HOLD_MARGIN_PS=$(REPAIR_HOLD_MARGIN) $(call openroad,5_2_repair,flow/routed_repair.tcl)
	if [ -f $(@D)/5_2_repair_grt.odb ]; then \
	  OUT_DIR=$(@D) THREADS=$(THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_TRIES=$(REPAIR_ROUTE_TRIES) \
	  ROUTE_FROM=5_2_repair_grt ROUTE_TO=5_2_repair flow/eco_route.sh 2>&1 | tee $(@D)/5_2_route.out; fi
	test -f $@

# Engine final database, exposure and clock report
engine-final: $(ENGINE)/6_final.odb $(ENGINE)/b0_exposure.txt $(ENGINE)/clock_report.txt

$(ENGINE)/final.sum: $(ENGINE)/5_2_repair.odb FORCE
	$(call stamp,$< constraints/pcd_engine.sdc $(BACKEND_TCL) flow/finish.tcl,)

$(ENGINE)/6_final.odb: $(ENGINE)/final.sum
	DESIGN=pcd_engine OUT_DIR=$(@D) SDC_FILE=constraints/pcd_engine.sdc FINISH_SOURCE=5_2_repair \
	$(call openroad,6_final,flow/finish.tcl)

$(ENGINE)/6_final.def $(ENGINE)/6_final.v $(ENGINE)/6_final.spef: $(ENGINE)/6_final.odb

$(ENGINE)/b0_exposure.txt: $(ENGINE)/6_final.odb flow/b0_exposure.tcl flow/b0_counts.tcl
	DESIGN=pcd_engine OUT_DIR=$(@D) SDC_FILE=constraints/pcd_engine.sdc $(call openroad,b0_exposure,flow/b0_exposure.tcl)

$(ENGINE)/clock_report.txt: $(ENGINE)/6_final.odb flow/clock_report.tcl
	DESIGN=pcd_engine OUT_DIR=$(@D) SDC_FILE=constraints/pcd_engine.sdc CORNERS="SS TT FF" \
	$(call openroad,clock_report,flow/clock_report.tcl)

# Engine GDS
engine-gds: $(ENGINE)/6_final.gds

$(ENGINE)/6_final.gds: $(ENGINE)/6_final.odb flow/stream_gds.py
	DESIGN=pcd_engine OUT_DIR=$(@D) /usr/bin/time -v -o $(@D)/6_gds.time $(PYTHON_EXE) flow/stream_gds.py > $(@D)/6_gds.log 2>&1

# Engine hand-off views, one session a corner
engine-views: $(ENGINE_VIEWS)

$(ENGINE)/pcd_engine_%.lib: $(ENGINE)/6_final.odb flow/abstract.tcl constraints/pcd_engine.sdc
	DESIGN=pcd_engine OUT_DIR=$(@D) SDC_FILE=constraints/pcd_engine.sdc CORNER=$* $(call openroad,views_$*,flow/abstract.tcl)

$(ENGINE)/pcd_engine.lef: $(ENGINE)/pcd_engine_TT.lib

# Engine LEF without its implant layers
# The routed engine adds SLVT implant obstructions, which the top's placement and routing never read.
lef_routing = awk '/LAYER [A-Z]*VT[NP] ;/ {skip = 1; next} skip && /RECT/ {next} {skip = 0; print}'

# Top clock tree
top-cts: $(TOP)/4_cts.odb

$(TOP)/cts.sum: $(TOP)/3_place.odb $(ENGINE_VIEWS) $(ENGINE)/clock_report.txt FORCE
	@cmp -s <($(lef_routing) $(ENGINE)/pcd_engine.lef) <($(lef_routing) $(ENGINE)/early/pcd_engine.lef) || \
	  { echo "FAIL: the routed engine's LEF differs from the early one that the top was placed with"; exit 1; }
	$(call stamp,$< $(ENGINE_VIEWS) $(ENGINE)/clock_report.txt constraints/pcd_top.sdc $(BACKEND_TCL) flow/cts.tcl \
	flow/cts_blocks.tcl flow/clock_gate_split.tcl flow/clock_edit.tcl flow/cts_spine.tcl,$(TOP_HOLD_MARGIN) \
	$(SKIP_SETUP_REPAIR) $(TOP_MACRO_CLUSTERING) $(TOP_GATE_SPLIT) $(TOP_CLOCK_STRUCTURE) $(TOP_CLOCK_TRUNK_CELL) \
	$(TOP_CLOCK_REPEAT_UM) $(TOP_CLOCK_SPINE_DEPTH) $(TOP_CLOCK_BAND_DEPTH))

$(TOP)/4_cts.odb: $(TOP)/cts.sum
	DESIGN=pcd_top OUT_DIR=$(@D) SDC_FILE=constraints/pcd_top.sdc ENGINE_LEF=$(ENGINE)/pcd_engine.lef \
	MACRO_CLOCK_LEAD=$$(awk '$$1 == "registers" && ($$2 == "SS" || $$2 == "FF") {sum += $$8; count++} \
	  END {if (count == 2) print sum / 2}' $(ENGINE)/clock_report.txt) \
	MACRO_CLUSTERING="$(TOP_MACRO_CLUSTERING)" GATE_SPLIT="$(TOP_GATE_SPLIT)" CLOCK_STRUCTURE=$(TOP_CLOCK_STRUCTURE) \
	CLOCK_TRUNK_CELL=$(TOP_CLOCK_TRUNK_CELL) CLOCK_REPEAT_UM=$(TOP_CLOCK_REPEAT_UM) \
	CLOCK_SPINE_DEPTH=$(TOP_CLOCK_SPINE_DEPTH) CLOCK_BAND_DEPTH=$(TOP_CLOCK_BAND_DEPTH) \
	HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN) SKIP_SETUP_REPAIR=$(SKIP_SETUP_REPAIR) $(call openroad,4_cts,flow/cts.tcl)

# Top routing
top-route: $(TOP)/5_route.odb

$(TOP)/route.sum: $(TOP)/4_cts.odb $(ENGINE)/clock_report.txt FORCE
	$(call stamp,$< $(ENGINE_VIEWS) $(ENGINE)/clock_report.txt constraints/pcd_top.sdc $(BACKEND_TCL) flow/route.tcl \
	flow/grt_balance.tcl flow/clock_edit.tcl, \
	$(TOP_MAX_LAYER) $(TOP_GRT_TOP_LAYER) $(TOP_HOLD_MARGIN) $(SKIP_SETUP_REPAIR) $(TOP_PLACE_MAX_DISPLACEMENT) $(TOP_CLOCK_TRUNK_SPACING) \
	$(TOP_SLEW_MARGIN) $(TOP_CLEAR_CLOCK_NDR) $(TOP_GRT_BALANCE))

$(TOP)/5_1_grt.odb: $(TOP)/route.sum
	DESIGN=pcd_top OUT_DIR=$(@D) SDC_FILE=constraints/pcd_top.sdc ENGINE_LEF=$(ENGINE)/pcd_engine.lef \
	ROUTE_TOP_LAYER=$(TOP_MAX_LAYER) GRT_TOP_LAYER=$(TOP_GRT_TOP_LAYER) HOLD_MARGIN_PS=$(TOP_HOLD_MARGIN) SKIP_SETUP_REPAIR=$(SKIP_SETUP_REPAIR) \
	PLACE_MAX_DISPLACEMENT="$(TOP_PLACE_MAX_DISPLACEMENT)" CLOCK_TRUNK_SPACING=$(TOP_CLOCK_TRUNK_SPACING) SLEW_MARGIN=$(TOP_SLEW_MARGIN) \
	CLEAR_CLOCK_NDR=$(TOP_CLEAR_CLOCK_NDR) GRT_BALANCE=$(TOP_GRT_BALANCE) ENGINE_CLOCK_REPORT=$(ENGINE)/clock_report.txt \
	$(call openroad,5_1_grt,flow/route.tcl)

$(TOP)/droute.sum: $(TOP)/5_1_grt.odb FORCE
	$(call stamp,$< flow/droute.tcl,$(ROUTE_ITERATIONS) $(TOP_MAX_LAYER))

$(TOP)/5_route.odb: $(TOP)/droute.sum
	OUT_DIR=$(@D) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_TOP_LAYER=$(TOP_MAX_LAYER) $(call openroad,5_route,flow/droute.tcl)

# Top timing repair on the extracted routes
# repair_timing on the top's global routes stops with EST-0104, so up to the global route the top's setup is
# repaired on placement estimates only (run 2026-12-26-pcd_top-grt-balance). The routed top gets the engine's
# repair on its extracted wires, Vt swaps in place first, with the detailed route of any added or moved cell held
# to TOP_MAX_LAYER. The nets of the detailed route's remaining markers are routed again with them.
top-repair: $(TOP)/5_2_repair.odb

$(TOP)/repair.sum: $(TOP)/5_route.odb $(ENGINE)/clock_report.txt FORCE
	$(call stamp,$< $(ENGINE_VIEWS) $(ENGINE)/clock_report.txt constraints/pcd_top.sdc $(BACKEND_TCL) flow/extract.tcl flow/routed_repair.tcl \
	flow/routed_balance.tcl flow/clock_edit.tcl flow/eco_route.sh flow/eco_route.tcl,$(TOP_REPAIR_SETUP_MARGIN) $(TOP_REPAIR_HOLD_MARGIN) \
	$(ROUTE_ITERATIONS) $(REPAIR_ROUTE_TRIES) $(TOP_MAX_LAYER) $(TOP_GRT_TOP_LAYER) $(TOP_REPAIR_HOLD_BUFFERS) $(TOP_REPAIR_SWAP_ROUNDS) \
	$(TOP_REPAIR_SETUP_OPTIONS) $(TOP_ROUTED_BALANCE) $(TOP_REPAIR_ROUTE_ALL))

$(TOP)/5_2_repair.odb: $(TOP)/repair.sum
	OUT_DIR=$(@D) EXTRACT_STAGE=5_route $(call openroad,5_2_extract,flow/extract.tcl)
	rm -f $(@D)/5_2_repair_grt.odb
	DESIGN=pcd_top OUT_DIR=$(@D) SDC_FILE=constraints/pcd_top.sdc ENGINE_LEF=$(ENGINE)/pcd_engine.lef \
	REPAIR_SETUP_MARGIN_PS=$(TOP_REPAIR_SETUP_MARGIN) REPAIR_HOLD_MARGIN_PS=$(TOP_REPAIR_HOLD_MARGIN) \
	REPAIR_HOLD_BUFFER_PERCENT=$(TOP_REPAIR_HOLD_BUFFERS) REPAIR_SWAP_ROUNDS=$(TOP_REPAIR_SWAP_ROUNDS) REPAIR_SETUP_OPTIONS="$(TOP_REPAIR_SETUP_OPTIONS)" ROUTED_BALANCE=$(TOP_ROUTED_BALANCE) ENGINE_CLOCK_REPORT=$(ENGINE)/clock_report.txt ROUTER_MARKERS=$(@D)/5_route_drc.rpt ROUTE_TOP_LAYER=$(TOP_MAX_LAYER) GRT_TOP_LAYER=$(TOP_GRT_TOP_LAYER) $(call openroad,5_2_repair,flow/routed_repair.tcl)
	if [ -f $(@D)/5_2_repair_grt.odb ]; then \
	  OUT_DIR=$(@D) THREADS=$(THREADS) ROUTE_ITERATIONS=$(ROUTE_ITERATIONS) ROUTE_TRIES=$(REPAIR_ROUTE_TRIES) \
	  ROUTE_TOP_LAYER=$(TOP_MAX_LAYER) ROUTE_ALL=$(TOP_REPAIR_ROUTE_ALL) ROUTE_FROM=5_2_repair_grt ROUTE_TO=5_2_repair \
	  flow/eco_route.sh 2>&1 | tee $(@D)/5_2_route.out; fi
	test -f $@

# Top Vt swaps in place on the extracted wires of the repaired route
# The routed repair reads its changes on the repair's global routes, and the full route after it missed setup by
# 72.0 ps at SS on paths that the repair had met (run 2026-12-26-rebuild). A Vt step keeps every wire.
top-swap: $(TOP)/5_3_swap.odb

$(TOP)/swap.sum: $(TOP)/5_2_repair.odb FORCE
	$(call stamp,$< $(ENGINE_VIEWS) constraints/pcd_top.sdc $(BACKEND_TCL) flow/extract.tcl flow/vt_swap.tcl flow/routed_swap.tcl, \
	$(TOP_REPAIR_SETUP_MARGIN) $(TOP_REPAIR_HOLD_MARGIN) $(TOP_SLEW_MARGIN))

$(TOP)/5_3_swap.odb: $(TOP)/swap.sum
	OUT_DIR=$(@D) EXTRACT_STAGE=5_2_repair $(call openroad,5_3_extract,flow/extract.tcl)
	DESIGN=pcd_top OUT_DIR=$(@D) SDC_FILE=constraints/pcd_top.sdc ENGINE_LEF=$(ENGINE)/pcd_engine.lef SWAP_SOURCE=5_2_repair \
	SETUP_MARGIN_PS=$(TOP_REPAIR_SETUP_MARGIN) HOLD_MARGIN_PS=$(TOP_REPAIR_HOLD_MARGIN) \
	SLEW_TARGET_PS=$$(awk 'BEGIN {print 150 * (100 - $(TOP_SLEW_MARGIN)) / 100}') $(call openroad,5_3_swap,flow/routed_swap.tcl)

# Top final database, exposure and clock report
top-final: $(TOP)/6_final.odb $(TOP)/b0_exposure.txt $(TOP)/clock_report.txt

$(TOP)/final.sum: $(TOP)/5_3_swap.odb FORCE
	$(call stamp,$< $(ENGINE_VIEWS) constraints/pcd_top.sdc $(BACKEND_TCL) flow/finish.tcl,)

$(TOP)/6_final.odb: $(TOP)/final.sum
	DESIGN=pcd_top OUT_DIR=$(@D) SDC_FILE=constraints/pcd_top.sdc ENGINE_LEF=$(ENGINE)/pcd_engine.lef FINISH_SOURCE=5_3_swap \
	$(call openroad,6_final,flow/finish.tcl)

$(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef: $(TOP)/6_final.odb

$(TOP)/b0_exposure.txt: $(TOP)/6_final.odb flow/b0_exposure.tcl flow/b0_counts.tcl
	DESIGN=pcd_top OUT_DIR=$(@D) SDC_FILE=constraints/pcd_top.sdc ENGINE_LEF=$(ENGINE)/pcd_engine.lef \
	$(call openroad,b0_exposure,flow/b0_exposure.tcl)

$(TOP)/clock_report.txt: $(TOP)/6_final.odb $(ENGINE)/clock_report.txt flow/clock_report.tcl
	DESIGN=pcd_top OUT_DIR=$(@D) SDC_FILE=constraints/pcd_top.sdc ENGINE_LEF=$(ENGINE)/pcd_engine.lef CORNERS="SS TT FF" \
	$(call openroad,clock_report,flow/clock_report.tcl)

# Top GDS with the engine's layout
top-gds: $(TOP)/6_final.gds

$(TOP)/6_final.gds: $(TOP)/6_final.odb $(ENGINE)/6_final.gds $(ENGINE)/pcd_engine.lef flow/stream_gds.py
	DESIGN=pcd_top OUT_DIR=$(@D) BLOCK_LEFS=$(ENGINE)/pcd_engine.lef BLOCK_GDS=$(ENGINE)/6_final.gds \
	/usr/bin/time -v -o $(@D)/6_gds.time $(PYTHON_EXE) flow/stream_gds.py > $(@D)/6_gds.log 2>&1

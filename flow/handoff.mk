# Hand-off views of both revisions

HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func scan_shift
B0_TOP ?= $(BUILD)/pcd_top_b0
B0_TOP_SDC ?= constraints/pcd_top_b0.sdc
TOP_VIEWS := $(TOP)/pcd_top.lef $(foreach corner,SS TT FF,$(TOP)/pcd_top_$(corner).lib)

# Run a hand-off session at the build's thread count, and show its last lines when it fails
# corners.tcl asks for 8 threads, which the wrapper caps at THREADS. A script's error goes to the terminal, not to the log.
handoff_openroad = THREADS=$(THREADS) STAGE_SCRIPT=$(2) /usr/bin/time -v -o $(@D)/$(1).time openroad -no_init -no_splash -exit \
	-threads $(THREADS) -log $(@D)/$(1).log eco/with_threads.tcl > $(@D)/$(1).out 2>&1 || { tail -n 3 $(@D)/$(1).out; exit 1; }
copy_view = @mkdir -p $(@D) && cp $< $@ && echo "Hand-off: $@"

.PHONY: handoff handoff-rules top-views

# Top views, one session a corner, on the engine views of the same revision and corner
# Arguments: the top's build folder, its SDC, the engine's build folder
define top_views
$(1)/pcd_top_%.lib: $(1)/6_final.odb $(1)/6_final.spef $(3)/pcd_engine.lef $(3)/pcd_engine_%.lib flow/abstract.tcl \
	$(2) constraints/pcd_top.sdc
	DESIGN=pcd_top OUT_DIR=$$(@D) SDC_FILE=$(2) CORNER=$$* ENGINE_LEF=$(3)/pcd_engine.lef MAX_LAYER=$(TOP_MAX_LAYER) \
	$$(call handoff_openroad,views_$$*,flow/abstract.tcl)

$(1)/pcd_top.lef: $(1)/pcd_top_TT.lib
endef

$(eval $(call top_views,$(TOP),constraints/pcd_top.sdc,$(ENGINE)))
$(eval $(call top_views,$(B0_TOP),$(B0_TOP_SDC),$(B0_ENGINE)))

top-views: $(TOP_VIEWS)

# Files of one revision and level
# Arguments: the revision, the design, its build folder, its SDC, and for the top the engine's build folder.
# One extraction serves every corner, because the kit's extraction rules hold a single model, so 6_final.spef is
# handed off once and read at SS, TT and FF alike.
define handoff_level
$(HANDOFF)/$(1)/$(2)/$(2).gds: $(3)/6_final.gds
	$$(copy_view)

$(HANDOFF)/$(1)/$(2)/$(2).v: $(3)/6_final.v
	$$(copy_view)

$(HANDOFF)/$(1)/$(2)/$(2).spef: $(3)/6_final.spef
	$$(copy_view)

$(HANDOFF)/$(1)/$(2)/$(2).lef: $(3)/$(2).lef
	$$(copy_view)

$(HANDOFF)/$(1)/$(2)/$(2)_%.lib: $(3)/$(2)_%.lib
	$$(copy_view)

# Write each mode's SDC from the constraints, then read it back on the netlist
$(3)/$(2)_%.sdc: $(3)/6_final.odb $(3)/6_final.spef $(4) flow/mode_sdc.tcl $(if $(5),$(5)/pcd_engine.lef $(5)/pcd_engine_SS.lib $(5)/pcd_engine_FF.lib)
	DESIGN=$(2) OUT_DIR=$$(@D) SDC_FILE=$(4) MODE=$$* $(if $(5),ENGINE_LEF=$(5)/pcd_engine.lef) \
	$$(call handoff_openroad,sdc_$$*,flow/mode_sdc.tcl)

$(3)/$(2)_%.readback.log: $(3)/$(2)_%.sdc $(3)/6_final.v flow/sdc_readback.tcl $(if $(5),$(5)/pcd_engine_SS.lib $(5)/pcd_engine_FF.lib)
	DESIGN=$(2) MODE=$$* SDC_FILE=$$< NETLIST=$(3)/6_final.v $(if $(5),ENGINE_DIR=$(5)) \
	sta -no_init -no_splash -exit -threads 1 flow/sdc_readback.tcl 2>&1 | tee $$@.tmp
	mv $$@.tmp $$@

$(HANDOFF)/$(1)/$(2)/$(2)_%.sdc: $(3)/$(2)_%.sdc $(3)/$(2)_%.readback.log
	$$(copy_view)

HANDOFF_FILES += $(addprefix $(HANDOFF)/$(1)/$(2)/$(2),.gds .v .spef .lef $(foreach corner,SS TT FF,_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_SOURCES += $(addprefix $(3)/$(2),.lef $(foreach corner,SS TT FF,_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc _$(mode).readback.log))
endef

$(eval $(call handoff_level,a0,pcd_engine,$(ENGINE),constraints/pcd_engine.sdc,))
$(eval $(call handoff_level,a0,pcd_top,$(TOP),constraints/pcd_top.sdc,$(ENGINE)))
$(eval $(call handoff_level,b0,pcd_engine,$(B0_ENGINE),$(B0_ENGINE_SDC),))
$(eval $(call handoff_level,b0,pcd_top,$(B0_TOP),$(B0_TOP_SDC),$(B0_ENGINE)))

# Keep the views, SDC and readback logs in the build folders once copied (GNU make 4.4)
.NOTINTERMEDIATE: $(HANDOFF_SOURCES)

# Stop at once when make has no rule for the top's B0
# Otherwise the miss shows only after the A0 views and the engine's B0 are built.
handoff-rules:
	@if ! missing=$$($(MAKE) --no-print-directory -n top-b0 2>&1 > /dev/null); then \
	  echo "$$missing"; \
	  echo "FAIL: the B0 hand-off needs target top-b0, which builds the top's B0 into $(B0_TOP)"; \
	  exit 1; \
	fi

handoff: handoff-rules engine-b0 top-b0 $(HANDOFF_FILES)
	@echo "Hand-off: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

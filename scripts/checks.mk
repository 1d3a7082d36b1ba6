# Project checks beyond sign-off

CHECK_LEVELS ?= pcd_engine pcd_top
CHECK_STAGE ?=
CHECK_THREADS ?= 3
CHECK_DIR := build/checks

.PHONY: checks check-scan check-fourstate check-targets check-flat

checks: check-scan check-fourstate check-targets

# Shift patterns through the stitched chains
check-scan:
	@set -o pipefail; status=0; for level in $(CHECK_LEVELS); do \
	  mkdir -p $(CHECK_DIR)/$$level; \
	  python3 scripts/scan_shift_sim.py --level $$level $(if $(CHECK_STAGE),--odb build/$$level/$(CHECK_STAGE).odb) \
	    2>&1 | tee $(CHECK_DIR)/$$level/check_scan.log || status=1; \
	done; exit $$status

# Reset the synthesised netlists from an unknown state
check-fourstate:
	@set -o pipefail; status=0; for level in $(CHECK_LEVELS); do \
	  mkdir -p $(CHECK_DIR)/$$level; \
	  scripts/fourstate_sim.sh $$level 2>&1 | tee $(CHECK_DIR)/$$level/check_fourstate.log || status=1; \
	done; exit $$status

# Judge the target figures of each database
check-targets:
	@set -o pipefail; status=0; for level in $(CHECK_LEVELS); do \
	  mkdir -p $(CHECK_DIR)/$$level; \
	  LEVEL=$$level CHECK_THREADS=$(CHECK_THREADS) $(if $(CHECK_STAGE),ODB=build/$$level/$(CHECK_STAGE).odb) \
	    openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) scripts/check_targets.tcl \
	    2>&1 | tee $(CHECK_DIR)/$$level/check_targets.log || status=1; \
	done; exit $$status

# Time the top flat with every engine's netlist and parasitics, one session for each mode and corner
FLAT_RUNS := $(foreach mode,func scan_shift,$(foreach corner,SS FF,$(mode)/$(corner)))

check-flat:
	@set -o pipefail; status=0; for run in $(FLAT_RUNS); do \
	  mode=$${run%/*}; corner=$${run#*/}; mkdir -p $(CHECK_DIR)/flat; \
	  MODE=$$mode CORNER=$$corner REPORT=$(CHECK_DIR)/flat/$${mode}_$$corner.rpt sta -no_init -no_splash -exit \
	    -threads $(CHECK_THREADS) scripts/flat_timing.tcl 2>&1 | tee $(CHECK_DIR)/flat/$${mode}_$$corner.log || status=1; \
	done; exit $$status

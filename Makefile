# Jwaneng-TLW build
#
# Every result lands under build/. Stages rebuild when the content of their
# inputs changes, so a fresh checkout redoes only what differs.

SHELL := /bin/bash
.DEFAULT_GOAL := help

TOP := jwaneng_tlw
BUILD := build
THREADS ?= 8
VERILATOR ?= verilator

include tools/tools.mk
include flow/flow.mk
include tb/tb.mk
include tests/tests.mk
include eco/eco.mk

.PHONY: help model ci ci-function ci-function-1250 ci-function-eco1 ci-early signoff signoff-base signoff-1250 clean

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_OUT := $(BUILD)/signoff
CI_CHECKS := lock,design,bench,coverage,mutants

# Speed grade 1250 is signed off on the same layout
GRADE_CONFIG := signoff/$(TOP)_1250.toml
GRADE_OUT := $(SIGNOFF_OUT)/$(TOP)_1250

help:
	@echo "make sim        testbench runs on the RTL"
	@echo "make model      protocol models (outside CI)"
	@echo "make place      synthesis, floorplan and placement"
	@echo "make ci         what CI runs"
	@echo "make handoff    hand-off views, GDS and hold-fix report in build/handoff"
	@echo "make signoff    the base layout to GDS, ECO 1 on it, both ECO configurations' sign-off runs and the own checks"
	@echo "make signoff-base  both grades' sign-off runs and the own checks on the base layout of release 1.3"
	@echo "make signoff-1250  the sign-off run of speed grade 1250 on the base layout"
	@echo "make eco1       ECO 1: patched RTL and bench, its synthesis and the ECO layout"

# CI: function checks, the flow through placement with its checks,
# equivalence of the placed netlist, and the early constraint run
# A failing own check stops CI unless signoff/pending lists its key.
LISTED := scripts/run_listed.sh

ci:
	$(MAKE) ci-function
	$(MAKE) ci-function-1250
	$(MAKE) ci-function-eco1
	$(LISTED) ci-flow $(MAKE) ci-flow
	$(LISTED) check-floorplan $(MAKE) check-floorplan
	$(LISTED) test-check-floorplan $(MAKE) test-check-floorplan
	$(MAKE) ci-early
	$(LISTED) ci-equiv $(MAKE) ci-equiv

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_function

ci-function-1250:
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_function_1250

# ECO 1's bench on the patched copies of the RTL and the bench
ci-function-eco1: eco1-sources
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_function_eco1

ci-early: $(STAGE_DIR)/3_3_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(STAGE_DIR)/3_placed.def --out $(SIGNOFF_OUT)/ci_early

# Sign-off of release 1.4: the base layout of release 1.3 rebuilt and held
# to its recorded digest, ECO 1 applied to it, the sign-off runs of both ECO
# configurations on the one ECO layout, each in a folder of its own, then the
# project's own checks of what those runs do not measure. The base keeps the
# record of its own sign-off runs, which make signoff-base repeats.
ECO1_CONFIG := signoff/$(TOP)_eco1.toml
ECO1_GRADE_CONFIG := signoff/$(TOP)_eco1_1250.toml

signoff:
	$(MAKE) layout
	$(LISTED) check-base-digest $(MAKE) check-base-digest
	$(LISTED) test-check-base-digest $(MAKE) test-check-base-digest
	$(MAKE) eco1
	signoff run $(ECO1_CONFIG) --out $(SIGNOFF_OUT)/$(TOP)_eco1
	signoff run $(ECO1_GRADE_CONFIG) --out $(SIGNOFF_OUT)/$(TOP)_eco1_1250
	$(LISTED) check-eco-nets $(MAKE) check-eco-nets
	$(LISTED) test-check-eco-nets $(MAKE) test-check-eco-nets
	$(LISTED) check-eco-endpoints $(MAKE) check-eco-endpoints
	$(LISTED) test-check-eco-endpoints $(MAKE) test-check-eco-endpoints
	$(LISTED) test-eco1-bench $(MAKE) test-eco1-bench
	$(foreach check,$(ECO_OWN_CHECKS),$(LISTED) $(check) $(ECO_MAKE) $(check)$(newline))

# The base's own sign-off: both grades on the release 1.3 layout, then its
# own checks
signoff-base:
	$(MAKE) layout
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(TOP)
	$(MAKE) signoff-1250
	$(foreach check,$(BASE_OWN_CHECKS),$(LISTED) $(check) $(MAKE) $(check)$(newline))

BASE_OWN_CHECKS := check-floorplan check-clock-tree-cts check-clock-tree check-clock-slew check-utilization \
  report-hold-fix test-report-hold-fix test-signoff-scripts check-views test-check-views scan-sim test-scan-sim \
  reset-x-sim test-reset-x-sim sim-four-state test-sim-parity test-sim-reset-ready sync-latency-sim \
  test-sync-latency-sim heavy-in-step-sim test-heavy-in-step-sim writeout-cover-sim test-writeout-cover-sim

# The same checks on ECO 1: layout checks on the ECO layout and its views,
# simulations on the patched RTL and bench and the ECO netlist, each in a
# folder of its own under the ECO's build folder. Placement,
# the tree database and the scan chains are the base's, which the frozen
# check holds unchanged, so the floorplan check and the tree-stage check are
# not repeated, and the chains come from the base's stitch report.
ECO_OWN_CHECKS := $(filter-out check-floorplan check-clock-tree-cts,$(BASE_OWN_CHECKS))
ECO_MAKE = $(MAKE) $(ECO_SUBMAKE_ARGS) -o $(ECO_FINAL).def TB_FILES="$(addprefix $(ECO_DIR)/,$(TB_FILES))" \
  SCAN_SIM_DB=$(ECO_FINAL).odb SCAN_REPORT=$(BUILD)/$(TOP)/reports/scan_chains.txt TREE_DB=$(BUILD)/$(TOP)/6_1_groute.odb \
  $(foreach dir,SIM_DIR=sim FOUR_STATE_DIR=sim_four_state RESET_SIM_DIR=reset_x_sim SYNC_LATENCY_DIR=sync_latency \
    IN_STEP_DIR=heavy_in_step COVER_DIR=writeout_cover,$(subst =,=$(ECO_DIR)/,$(dir)))

# One own check on ECO 1, for instance make eco1-check-scan-sim
eco1-check-%:
	$(ECO_MAKE) $*

define newline


endef

# Open rows of signoff/pending leave a run OPEN, which passes
signoff-1250:
	signoff run $(GRADE_CONFIG) --out $(GRADE_OUT)

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*

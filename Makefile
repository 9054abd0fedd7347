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

.PHONY: help model ci ci-function ci-function-1250 ci-early signoff signoff-1250 clean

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
	@echo "make signoff    every stage to GDS, then both grades' sign-off runs and the own checks"
	@echo "make signoff-1250  the sign-off run of speed grade 1250 on the same layout"

# CI: function checks, the flow through placement with its checks,
# equivalence of the placed netlist, and the early constraint run
# A failing own check stops CI unless signoff/pending lists its key.
LISTED := scripts/run_listed.sh

ci:
	$(MAKE) ci-function
	$(MAKE) ci-function-1250
	$(LISTED) ci-flow $(MAKE) ci-flow
	$(LISTED) check-floorplan $(MAKE) check-floorplan
	$(LISTED) test-check-floorplan $(MAKE) test-check-floorplan
	$(MAKE) ci-early
	$(LISTED) ci-equiv $(MAKE) ci-equiv

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) --out $(SIGNOFF_OUT)/ci_function

ci-function-1250:
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/ci_function_1250

ci-early: $(STAGE_DIR)/3_3_detail.odb
	signoff run $(SIGNOFF_CONFIG) --early $(STAGE_DIR)/3_placed.def --out $(SIGNOFF_OUT)/ci_early

# Sign-off: every stage to GDS and the views, the sign-off runs of both
# speed grades on the one final layout, each in a folder of its own, then the
# project's own checks of what those runs do not measure
signoff:
	$(MAKE) layout
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(TOP)
	$(MAKE) signoff-1250
	$(LISTED) check-floorplan $(MAKE) check-floorplan
	$(LISTED) check-clock-tree-cts $(MAKE) check-clock-tree-cts
	$(LISTED) check-clock-tree $(MAKE) check-clock-tree
	$(LISTED) check-clock-slew $(MAKE) check-clock-slew
	$(LISTED) check-utilization $(MAKE) check-utilization
	$(LISTED) report-hold-fix $(MAKE) report-hold-fix
	$(LISTED) test-report-hold-fix $(MAKE) test-report-hold-fix
	$(LISTED) test-signoff-scripts $(MAKE) test-signoff-scripts
	$(LISTED) check-views $(MAKE) check-views
	$(LISTED) test-check-views $(MAKE) test-check-views
	$(LISTED) scan-sim $(MAKE) scan-sim
	$(LISTED) test-scan-sim $(MAKE) test-scan-sim
	$(LISTED) reset-x-sim $(MAKE) reset-x-sim
	$(LISTED) test-reset-x-sim $(MAKE) test-reset-x-sim
	$(LISTED) sim-four-state $(MAKE) sim-four-state
	$(LISTED) test-sim-parity $(MAKE) test-sim-parity
	$(LISTED) test-sim-reset-ready $(MAKE) test-sim-reset-ready
	$(LISTED) sync-latency-sim $(MAKE) sync-latency-sim
	$(LISTED) test-sync-latency-sim $(MAKE) test-sync-latency-sim
	$(LISTED) heavy-in-step-sim $(MAKE) heavy-in-step-sim
	$(LISTED) test-heavy-in-step-sim $(MAKE) test-heavy-in-step-sim
	$(LISTED) writeout-cover-sim $(MAKE) writeout-cover-sim
	$(LISTED) test-writeout-cover-sim $(MAKE) test-writeout-cover-sim

# Open rows of signoff/pending leave a run OPEN, which passes
signoff-1250:
	signoff run $(GRADE_CONFIG) --out $(GRADE_OUT)

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*

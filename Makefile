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
include scripts/power.mk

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
	@echo "make signoff    the layout to GDS, both grades' sign-off runs, the own checks and the layout's digest"
	@echo "make signoff-1250  the sign-off run of speed grade 1250 on the layout"
	@echo "make metal-eco ECO=name  a metal-only ECO on the released layout (eco/README.rst)"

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

# Sign-off: the layout from synthesis to GDS, the sign-off runs of both
# grades on that one layout, each in a folder of its own, the project's own
# checks of what those runs do not measure, and the digest of the final DEF
# and netlist, which a later metal-only change starts from (eco/eco.mk)
signoff:
	$(MAKE) layout
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)/$(TOP)
	$(MAKE) signoff-1250
	$(foreach check,$(BASE_OWN_CHECKS),$(LISTED) $(check) $(MAKE) $(check)$(newline))
	$(foreach run,$(TOP) $(TOP)_1250,$(MAKE) report-power POWER_RUN=$(SIGNOFF_OUT)/$(run)$(newline))
	$(foreach run,$(TOP) $(TOP)_1250,$(MAKE) report-gate-slack GATE_RUN=$(SIGNOFF_OUT)/$(run)$(newline))
	$(MAKE) report-gate-enables report-grade-timing report-grade-timing-tree
	$(MAKE) base-digest

BASE_OWN_CHECKS := check-floorplan check-clock-tree-cts check-clock-tree check-clock-slew-cts check-clock-slew \
  test-check-clock-slew-cts check-utilization check-electrical-room test-check-electrical-room \
  report-hold-fix test-report-hold-fix test-signoff-scripts check-views test-check-views scan-sim test-scan-sim \
  reset-x-sim test-reset-x-sim sim-four-state test-sim-parity test-sim-reset-ready sync-latency-sim \
  test-sync-latency-sim heavy-in-step-sim test-heavy-in-step-sim writeout-cover-sim test-writeout-cover-sim \
  check-spares test-check-spares test-report-power test-report-gate-slack port-detail-sim test-port-detail-sim \
  formal-state-log-ready test-formal-state-log-ready formal-core-takes-gated

define newline


endef

# Open rows of signoff/pending leave a run OPEN, which passes
signoff-1250:
	signoff run $(GRADE_CONFIG) --out $(GRADE_OUT)

model:
	$(MAKE) -C model

clean:
	rm -rf $(BUILD)/*

# Standard-cell power of a sign-off run by cell class, unit and register group

POWER_RUN ?= $(SIGNOFF_OUT)/$(TOP)
POWER_NETLIST ?= $(FINAL).v
POWER_SCRIPT ?= scripts/power_breakdown.py
POWER_DIR = $(BUILD)/power/$(notdir $(POWER_RUN))
POWER_CLOCKS := clk_core clk_fab pclk scan_clk
POWER_ARGS = $(addprefix --clock ,$(POWER_CLOCKS))

.PHONY: report-power test-report-power

# The run and netlist are read as they are and never rebuilt from here, so
# the report can be made for any finished run (POWER_RUN, POWER_NETLIST).
report-power:
	$(PYTHON) $(POWER_SCRIPT) $(POWER_RUN) $(POWER_NETLIST) $(POWER_ARGS) --output $(POWER_DIR)/power_breakdown.rst

# Bad cases
# A power table with one row cut short, and a netlist with its first
# one-line instance taken out, must each stop the report with an error.
POWER_BAD_DIR = $(POWER_DIR)/bad

test-report-power:
	@rm -rf $(POWER_BAD_DIR) && mkdir -p $(POWER_BAD_DIR)/short_row/power $(POWER_BAD_DIR)/netlist
	ln -s $(abspath $(POWER_RUN))/report.json $(abspath $(POWER_RUN))/activity $(POWER_BAD_DIR)/short_row/
	awk 'BEGIN { FS = OFS = "\t" } NR == 2 { NF = 5 } 1' $(POWER_RUN)/power/instances.tsv \
	  > $(POWER_BAD_DIR)/short_row/power/instances.tsv
	! $(PYTHON) $(POWER_SCRIPT) $(POWER_BAD_DIR)/short_row $(POWER_NETLIST) $(POWER_ARGS) \
	  --output $(POWER_BAD_DIR)/short_row.rst 2> $(POWER_BAD_DIR)/short_row.log
	cat $(POWER_BAD_DIR)/short_row.log
	grep -q 'instances.tsv:2: 5 fields, 6 expected' $(POWER_BAD_DIR)/short_row.log
	awk '!done && /^ [A-Za-z][A-Za-z0-9_]* [A-Za-z][A-Za-z0-9_]* \(.*\);$$/ { done = 1; print $$2 > "$(POWER_BAD_DIR)/removed.txt"; next } 1' \
	  $(POWER_NETLIST) > $(POWER_BAD_DIR)/netlist/$(TOP).v
	test -s $(POWER_BAD_DIR)/removed.txt
	ln -s $(abspath $(basename $(POWER_NETLIST))).def $(POWER_BAD_DIR)/netlist/$(TOP).def
	! $(PYTHON) $(POWER_SCRIPT) $(POWER_RUN) $(POWER_BAD_DIR)/netlist/$(TOP).v $(POWER_ARGS) \
	  --output $(POWER_BAD_DIR)/netlist.rst 2> $(POWER_BAD_DIR)/netlist.log
	cat $(POWER_BAD_DIR)/netlist.log
	grep -qF "$$(cat $(POWER_BAD_DIR)/removed.txt) of the power table is not in the netlist" $(POWER_BAD_DIR)/netlist.log

# Clock gate savings
# BEFORE_RUN is the sign-off run of the design before gating, and POWER_RUN
# with POWER_NETLIST the gated one. GATE_ENABLES names the final report of
# make report-gate-enables on the gated layout, if it is to be read.
BEFORE_RUN ?=
GATE_ENABLES ?=
GATE_FAMILIES ?= g_slot_request,g_slot_data,g_queue,g_tag_group
GATE_SCRIPT ?= scripts/gate_savings.py
GATE_ARGS = --families $(GATE_FAMILIES) $(if $(GATE_ENABLES),--enables $(GATE_ENABLES))

.PHONY: report-gates test-report-gates

report-gates:
	@test -n "$(BEFORE_RUN)" || { echo "report-gates: BEFORE_RUN must name the sign-off run before gating"; exit 1; }
	$(PYTHON) $(GATE_SCRIPT) $(BEFORE_RUN) $(POWER_RUN) $(POWER_NETLIST) $(GATE_ARGS) \
	  --output $(POWER_DIR)/gate_savings.rst

# Bad cases
# A slot data flop renamed in the gated netlist, the same bit taken out of
# the power table before gating, a family with gates left out of
# GATE_FAMILIES, and an enable report without one gate must each stop the
# report with an error.
GATE_BAD_DIR = $(POWER_DIR)/gates_bad
GATE_FAMILY_LIST = $(subst $(comma), ,$(GATE_FAMILIES))
SLOT_DATA_FLOP = u_core\.u_line_writeout\.(g_slot_data\[[0-9]+\]\.data_q|slot_data_q\[[0-9]+\])\[[0-9]+\]

test-report-gates:
	@test -n "$(BEFORE_RUN)" || { echo "test-report-gates: BEFORE_RUN must name the sign-off run before gating"; exit 1; }
	@test -n "$(GATE_ENABLES)" || { echo "test-report-gates: GATE_ENABLES must name the gated layout's enable report"; exit 1; }
	@rm -rf $(GATE_BAD_DIR) && mkdir -p $(GATE_BAD_DIR)/netlist $(GATE_BAD_DIR)/before/power

	awk '!done && $$1 ~ /^SDF/ && $$2 ~ /^\\$(SLOT_DATA_FLOP)\$$_/ { done = 1; print $$2 > "$(GATE_BAD_DIR)/renamed.txt"; $$2 = "renamed_flop" } 1' \
	  $(POWER_NETLIST) > $(GATE_BAD_DIR)/netlist/$(TOP).v
	test -s $(GATE_BAD_DIR)/renamed.txt
	! $(PYTHON) $(GATE_SCRIPT) $(BEFORE_RUN) $(POWER_RUN) $(GATE_BAD_DIR)/netlist/$(TOP).v $(GATE_ARGS) \
	  --output $(GATE_BAD_DIR)/netlist.rst 2> $(GATE_BAD_DIR)/netlist.log
	cat $(GATE_BAD_DIR)/netlist.log
	grep -qF "$$(sed 's/^\\//; s/\$$_[A-Z0-9_]*$$//' $(GATE_BAD_DIR)/renamed.txt)" $(GATE_BAD_DIR)/netlist.log
	grep -qF "is not behind the gate" $(GATE_BAD_DIR)/netlist.log

	ln -s $(abspath $(BEFORE_RUN))/report.json $(GATE_BAD_DIR)/before/
	awk -F '\t' '!done && $$1 ~ /^u_core\.u_line_writeout\.slot_data_q\[/ { done = 1; print $$1 > "$(GATE_BAD_DIR)/removed.txt"; next } 1' \
	  $(BEFORE_RUN)/power/instances.tsv > $(GATE_BAD_DIR)/before/power/instances.tsv
	test -s $(GATE_BAD_DIR)/removed.txt
	! $(PYTHON) $(GATE_SCRIPT) $(GATE_BAD_DIR)/before $(POWER_RUN) $(POWER_NETLIST) $(GATE_ARGS) \
	  --output $(GATE_BAD_DIR)/before.rst 2> $(GATE_BAD_DIR)/before.log
	cat $(GATE_BAD_DIR)/before.log
	grep -qF "$$(sed 's/\$$_[A-Z0-9_]*$$//' $(GATE_BAD_DIR)/removed.txt) before gating, and the power table of that run has 0 flops" \
	  $(GATE_BAD_DIR)/before.log

	! $(PYTHON) $(GATE_SCRIPT) $(BEFORE_RUN) $(POWER_RUN) $(POWER_NETLIST) \
	  --families $(subst $(space),$(comma),$(wordlist 2,$(words $(GATE_FAMILY_LIST)),$(GATE_FAMILY_LIST))) \
	  --output $(GATE_BAD_DIR)/families.rst 2> $(GATE_BAD_DIR)/families.log
	cat $(GATE_BAD_DIR)/families.log
	grep -qF "but $(firstword $(GATE_FAMILY_LIST)) is not among the families to report" $(GATE_BAD_DIR)/families.log

	awk '!done && $$1 ~ /^u_core\.u_line_writeout\.g_slot_data\[/ { done = 1; print $$1 > "$(GATE_BAD_DIR)/dropped.txt"; next } 1' \
	  $(GATE_ENABLES) > $(GATE_BAD_DIR)/gate_enables.rpt
	test -s $(GATE_BAD_DIR)/dropped.txt
	! $(PYTHON) $(GATE_SCRIPT) $(BEFORE_RUN) $(POWER_RUN) $(POWER_NETLIST) --families $(GATE_FAMILIES) \
	  --enables $(GATE_BAD_DIR)/gate_enables.rpt --output $(GATE_BAD_DIR)/enables.rst 2> $(GATE_BAD_DIR)/enables.log
	cat $(GATE_BAD_DIR)/enables.log
	grep -qF "$$(cat $(GATE_BAD_DIR)/dropped.txt) has no row in" $(GATE_BAD_DIR)/enables.log

# Clock network power at TT on a layout, by part of the tree, level and leaf
# net, with each clock gate's enable at the rate that a sign-off run's
# workload gives it. make report-clock-power reads the final layout and
# report-clock-power-tree the database behind the tree's repair.
GATE_ACTIVITY ?= $(POWER_RUN)/activity/activity.tcl
GATE_ENABLE_DUTY ?= 0.01
CLOCK_POWER_SETTINGS = GATE_ACTIVITY=$(GATE_ACTIVITY) GATE_ENABLE_DUTY=$(GATE_ENABLE_DUTY) SDC_FUNC_1125=$(SDC_FUNC_1125)

.PHONY: report-clock-power report-clock-power-tree
report-clock-power: $(FINAL).def scripts/report_clock_power.tcl $(GATE_ACTIVITY)
	$(call run_own_check,scripts/report_clock_power.tcl,$(FINAL).odb,clock_power_final,$(CLOCK_POWER_SETTINGS))

report-clock-power-tree: $(STAGE_DIR)/5_repair.odb scripts/report_clock_power.tcl $(GATE_ACTIVITY)
	$(call run_own_check,scripts/report_clock_power.tcl,$(STAGE_DIR)/5_repair.odb,clock_power_tree,$(CLOCK_POWER_SETTINGS))

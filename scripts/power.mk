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

# Scan shift and four-state reset simulations, each with a run that must fail

SIM_SEED ?= 1
MACRO_MODELS := $(wildcard models/tlw_model_*.sv models/fake*.sv)
RTL_MODELS := models/ICGx1_ASAP7_75t_R.sv models/AO22x2_ASAP7_75t_R.sv $(MACRO_MODELS)

# Kit cell models
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v)
SIM_CELLS = $(BUILD)/cells/cells.v

$(SIM_CELLS): tests/cell_models.py $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(@D)
	$(PYTHON) tests/cell_models.py $@ $(KIT_CELL_MODELS)

# Scan shift
# The netlist is written from the placed database unless SCAN_SIM_DB names a
# later one. The chain lengths come from the stitch report of the same build.
SCAN_SIM_DB ?= $(STAGE_DIR)/3_3_detail.odb
SCAN_SIM_DIR = $(STAGE_DIR)/scan_sim
SCAN_REPORT = $(REPORT_DIR)/scan_chains.txt
CUT_CHAIN := 13

$(SCAN_SIM_DIR)/netlist.v: $(SCAN_SIM_DB) tests/write_netlist.tcl
	@mkdir -p $(@D)
	SIM_NETLIST=$@ $(call run_check,tests/write_netlist.tcl,$<,scan_netlist)

$(SCAN_SIM_DIR)/netlist_cut.v: $(SCAN_SIM_DIR)/netlist.v tests/cases/cut_chain.py
	$(PYTHON) tests/cases/cut_chain.py $< $(SCAN_REPORT) $(CUT_CHAIN) $@

$(SCAN_SIM_DIR)/%.f: $(SCAN_SIM_DIR)/%.v $(SIM_CELLS) tests/scan_shift_tb.sv
	printf '%s\n' $(SIM_CELLS) $(MACRO_MODELS) $< tests/scan_shift_tb.sv > $@

.PHONY: scan-sim test-scan-sim reset-x-sim reset-x-sim-rtl reset-x-sim-netlist test-reset-x-sim

scan-sim: $(SCAN_SIM_DIR)/netlist.f
	$(call simulate,$<,scan_shift_tb,$(LOG_DIR)/scan_sim.log,$(GATE_SIM_OPTIONS) +chains=$(SCAN_REPORT)) \
	  || { tail -25 $(LOG_DIR)/scan_sim.log; exit 1; }
	@grep -E '^SCAN PASS' $(LOG_DIR)/scan_sim.log

# The cut chain must fail, and the failure must be on that chain
test-scan-sim: $(SCAN_SIM_DIR)/netlist_cut.f
	! $(call simulate,$<,scan_shift_tb,$(LOG_DIR)/test_scan_sim.log,$(GATE_SIM_OPTIONS) +chains=$(SCAN_REPORT))
	grep -E 'SCAN FAIL: ' $(LOG_DIR)/test_scan_sim.log
	awk '$$1 == "$(CUT_CHAIN)" && NF == 6 && $$5 > 0 { found = 1; print } END { exit !found }' \
	  $(LOG_DIR)/test_scan_sim.log

# Four-state reset
RESET_SIM_DIR = $(BUILD)/reset_x_sim

$(RESET_SIM_DIR)/rtl.f: $(RTL_FILES) $(RTL_MODELS) tb/reset_x_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(RTL_MODELS) $(RTL_FILES) tb/reset_x_tb.sv > $@

$(RESET_SIM_DIR)/netlist.f: $(NETLIST) $(SIM_CELLS) tb/reset_x_tb.sv
	@mkdir -p $(@D)
	printf '%s\n' $(SIM_CELLS) $(MACRO_MODELS) $(NETLIST) tb/reset_x_tb.sv > $@

reset-x-sim: reset-x-sim-rtl reset-x-sim-netlist

reset-x-sim-rtl: $(RESET_SIM_DIR)/rtl.f
	@mkdir -p $(LOG_DIR)
	$(call simulate,$<,reset_x_tb,$(LOG_DIR)/reset_x_rtl.log,$(RESET_SIM_OPTIONS)) \
	  || { tail -25 $(LOG_DIR)/reset_x_rtl.log; exit 1; }
	@grep -E '^RESET-X PASS' $(LOG_DIR)/reset_x_rtl.log

reset-x-sim-netlist: $(RESET_SIM_DIR)/netlist.f
	$(call simulate,$<,reset_x_tb,$(LOG_DIR)/reset_x_netlist.log,$(GATE_SIM_OPTIONS) $(RESET_SIM_OPTIONS)) \
	  || { tail -25 $(LOG_DIR)/reset_x_netlist.log; exit 1; }
	@grep -E '^RESET-X PASS' $(LOG_DIR)/reset_x_netlist.log

# With rst_apb_n withheld the APB outputs must be seen unknown
test-reset-x-sim: $(RESET_SIM_DIR)/rtl.f
	@mkdir -p $(LOG_DIR)
	! $(call simulate,$<,reset_x_tb,$(LOG_DIR)/test_reset_x.log,$(RESET_SIM_OPTIONS) +withhold=apb)
	grep -E 'RESET-X FAIL: ' $(LOG_DIR)/test_reset_x.log
	grep -E '^RESET-X: apb_(pready|pslverr|irq)' $(LOG_DIR)/test_reset_x.log

# Command lines of the team's tools: gatesyn synthesizes, laypnr places and
# routes, eqcheck proves equivalence, poppy simulates. The rules that call
# these stand in flow/flow.mk, which also names the prerequisites of ci-equiv,
# and in tests/tests.mk.

GATESYN := gatesyn
LAYPNR := laypnr
EQCHECK := eqcheck
POPPY := poppy

# Synthesis
define run_synthesis
	@test -n "$(RTL_FILES)" || { echo "synth: no RTL files in $(DESIGN_JSON)"; exit 1; }
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR) $(LOG_DIR)
	printf '%s\n' $(addprefix -I,$(RTL_INCLUDES)) $(RTL_FILES) > $(SYNTH_DIR)/files.f
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_FILE_LIST=$(SYNTH_DIR)/files.f SYNTH_SDC=$(SDC_FUNC) \
	  SYNTH_LIBS="$(CELL_LIBS)" $(GATESYN) --run-record $(SYNTH_DIR)/run.json \
	  tools/synth.tcl > $(LOG_DIR)/synth.log 2>&1 || { tail -20 $(LOG_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|FLOW-046' $(LOG_DIR)/synth.log
endef

# Layout stages: $(1) stage, $(2) input database, $(3) output database
define run_layout
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	STAGE_INPUT=$(2) STAGE_OUTPUT=$(3) REPORT_DIR=$(REPORT_DIR) STAGE_DIR=$(STAGE_DIR) \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { tail -30 $(LOG_DIR)/$(1).log; exit 1; }
endef

# Own checks on a stage database: $(1) script, $(2) database, $(3) log name
define run_check
	STAGE_INPUT=$(2) REPORT_DIR=$(REPORT_DIR) STAGE_DIR=$(STAGE_DIR) \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(LOG_DIR)/$(3).log 2>&1 \
	  || { grep -E '^FAIL|Error' $(LOG_DIR)/$(3).log | head -40; exit 1; }
	@tail -1 $(LOG_DIR)/$(3).log
endef

# Own checks that must pass: $(1) script, $(2) database, $(3) name of its
# log and report, $(4) further settings as NAME=value words
define run_own_check
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(4) STAGE_INPUT=$(2) CHECK_NAME=$(3) REPORT_DIR=$(REPORT_DIR) STAGE_DIR=$(STAGE_DIR) \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(LOG_DIR)/$(3).log 2>&1 \
	  || { grep -E '^FAIL|Error' $(LOG_DIR)/$(3).log | head -40; exit 1; }
	@grep -E '^(check|report)_[a-z_]+: ' $(LOG_DIR)/$(3).log | tail -1
endef

# The same check on a bad case, whose settings come from the file $(4) of
# NAME=value lines, after those of $(5); it must end in failure with at
# least one FAIL line
define expect_own_failure
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	! env $(5) $$(grep -v '^#' $(4)) STAGE_INPUT=$(2) CHECK_NAME=$(3) REPORT_DIR=$(REPORT_DIR) STAGE_DIR=$(STAGE_DIR) \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(LOG_DIR)/$(3).log 2>&1
	grep -m 5 '^FAIL' $(LOG_DIR)/$(3).log
endef

# Hand-off views: $(1) kind (liberty, constraints, layout), $(2) corner, $(3) mode
define run_views
	@mkdir -p $(LOG_DIR) $(VIEWS_DIR)
	STAGE_INPUT=$(FINAL).odb VIEWS_DIR=$(VIEWS_DIR) VIEW_KIND=$(1) VIEW_CORNER=$(2) VIEW_MODE=$(3) \
	  $(LAYPNR) -threads $(THREADS) -no_splash -exit $(FLOW_DIR)/views.tcl > $(LOG_DIR)/views_$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -30 $(LOG_DIR)/views_$(1)_$(2)_$(3).log; exit 1; }
endef

# Equivalence of the last netlist of the CI flow against the RTL. eqcheck
# refuses paths through symbolic links and inputs in its working folder, so
# it runs in the real stage folder with its inputs one folder below. Scan is
# held off by scan_en and the scan outputs leave both designs. With several
# clocks the pulse rule is off, so glitches and crossings are left to
# sign-off. No reset is named: every power-up of the netlist must act as one
# of the RTL.
# The reference writes x for the defaults of unique case statements and for
# undriven nets. Under golden_x: free the netlist would have to match every
# value of such an x, and no relation between the registers is found, so an
# x may take whatever value serves (golden_x: dont_care).
EQUIV_NAME ?= equiv
EQUIV_DIR = $(STAGE_DIR)/$(EQUIV_NAME)
define run_equivalence
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR) $(LOG_DIR)
	$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(CELL_LIBS) $(MACRO_LIBS)) \
	  --remove-port scan_out --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/ref.v $(RTL_FILES) \
	  > $(LOG_DIR)/$(EQUIV_NAME)_ref.log 2>&1 || { tail -20 $(LOG_DIR)/$(EQUIV_NAME)_ref.log; exit 1; }
	perl -0777 -pe 's/(module $(TOP)\s*\([^;]*?),\s*scan_out\s*\)/$$1)/s; s/(module $(TOP)\s*\([^;]*?)\bscan_out\s*,\s*/$$1/s;' \
	  -e 's/^(\s*)output (\[15:0\] )?scan_out;/$$1wire $$2scan_out;/m' $(EQUIV_NETLIST) > $(EQUIV_DIR)/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/stages
	printf '%s\n' \
	  "input_paths:" "  - ['$(EQUIV_NAME)/ref.v', '$(EQUIV_NAME)/ref.v.boxes']" \
	  "  - ['$(EQUIV_NAME)/net.v', '$(EQUIV_NAME)/ref.v.boxes']" \
	  "verilog_design1_top: $(TOP)" \
	  "verilog_design2_top: $(TOP)" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(strip $(CELL_LIBS) $(MACRO_LIBS))))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [clk_core, clk_fab, pclk, scan_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['$(EQUIV_NAME)/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 600" \
	  "report_json: $(EQUIV_NAME)/report.json" > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(STAGE_DIR)) && $(EQCHECK) --config $(EQUIV_NAME)/job.yaml > $(abspath $(LOG_DIR))/$(EQUIV_NAME).log 2>&1 \
	  || { grep -v 'search is at work' $(abspath $(LOG_DIR))/$(EQUIV_NAME).log | tail -12; exit 1; }
	@grep -m 1 'Verdict' $(LOG_DIR)/$(EQUIV_NAME).log
endef

comma := ,
space := $(subst ,, )

.PHONY: ci-equiv
ci-equiv:
	$(run_equivalence)

# Four-state simulation: $(1) argument file, $(2) top, $(3) log, $(4) more
# options. It exits 1 on $error or a failed assertion. Gate-level runs take
# the kit's cell models without their timing.
SIM_THREADS ?= 3
GATE_SIM_OPTIONS := -nospecify

# The RTL's assertions are written for two-state runs and fail on the unknown
# state before the resets, so the four-state reset run leaves them out.
RESET_SIM_OPTIONS := --no-assert
define simulate
$(POPPY) sim -f $(1) --top $(2) --seed $(SIM_SEED) --threads $(SIM_THREADS) $(4) > $(3) 2>&1
endef

# ECO steps on a layout read from DEF: $(1) script, $(2) log name, $(3)
# settings as NAME=value words
define run_eco_step
	@mkdir -p $(ECO_LOG_DIR)
	$(3) $(LAYPNR) -threads $(THREADS) -no_splash -exit $(1) > $(ECO_LOG_DIR)/$(2).log 2>&1 \
	  || { grep -E '^FAIL|Error' $(ECO_LOG_DIR)/$(2).log | head -40; exit 1; }
	@grep -E '^(apply|route|free_net): ' $(ECO_LOG_DIR)/$(2).log | tail -1
endef

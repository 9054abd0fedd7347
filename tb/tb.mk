# Testbench runs on the RTL, all with make sim or one with make sim-NAME

SIM_DIR := $(BUILD)/sim
SIM_JOBS ?= 3
TB_TOP := tlw_tb
TB_FILES := tb/tlw_tb_pkg.sv tb/tlw_ref_model.sv tb/tlw_apb_driver.sv \
  tb/tlw_prim_driver.sv tb/tlw_axi_memory.sv tb/tlw_tb.sv
TB_MODELS := $(wildcard models/*.sv)
TB_BIN := $(SIM_DIR)/obj/$(TB_TOP)

# Runs and their plusargs. The period of clk_core comes last, as in sign-off.
TB_RUNS := workload random-1 random-2 directed errors stall reset_core \
  reset_fab reset_apb reset_min clock_ratio
TB_ARGS_workload := +test=workload
TB_ARGS_random-1 := +test=random +seed=1
TB_ARGS_random-2 := +test=random +seed=2
TB_ARGS_directed := +test=directed
TB_ARGS_errors := +test=errors
TB_ARGS_stall := +test=stall
TB_ARGS_reset_core := +test=reset_core
TB_ARGS_reset_fab := +test=reset_fab
TB_ARGS_reset_apb := +test=reset_apb
TB_ARGS_reset_min := +test=reset_min
TB_ARGS_clock_ratio := +test=clock_ratio
TB_PERIOD := +period_ns=0.889
TB_TIMEOUT := 300

# Every flop, memory and bench variable starts from random values
TB_SEED ?= 1
TB_RANDOM_START := +verilator+rand+reset+2 +verilator+seed+$(TB_SEED)

.PHONY: sim $(addprefix sim-,$(TB_RUNS))

$(TB_BIN): $(TB_FILES) $(RTL_FILES) $(TB_MODELS)
	@mkdir -p $(SIM_DIR)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(SIM_JOBS) --x-assign unique --x-initial unique \
	  --top-module $(TB_TOP) \
	  -Mdir $(SIM_DIR)/obj -o $(TB_TOP) $(TB_MODELS) $(RTL_FILES) $(TB_FILES) \
	  > $(SIM_DIR)/build.log 2>&1 || { tail -n 20 $(SIM_DIR)/build.log; exit 1; }

# A run passes with a BENCH PASS line, no BENCH FAIL or simulator error, and exit 0
$(addprefix sim-,$(TB_RUNS)): sim-%: $(TB_BIN)
	@start=$$(date +%s.%N); \
	  timeout $(TB_TIMEOUT) $(TB_BIN) $(TB_RANDOM_START) $(TB_ARGS_$*) $(TB_PERIOD) > $(SIM_DIR)/$*.log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SIM_DIR)/$*.log | tail -n 1); \
	  printf '%-12s %6.1f s  %s\n' $* $$seconds "$${verdict:-no verdict, exit $$status}"; \
	  test $$status -eq 0 && test "$$verdict" = "BENCH PASS" \
	    && ! grep -qE 'BENCH FAIL|%Error' $(SIM_DIR)/$*.log

sim: $(TB_BIN)
	@printf '%s\n' $(TB_RUNS) | xargs -P $(SIM_JOBS) -I{} $(MAKE) --no-print-directory sim-{}

# The same runs in the four-state simulator, from unknown start values. A run
# passes with BENCH PASS and a clean exit, so an assertion that meets an
# unknown value fails it too.
FOUR_STATE_DIR := $(BUILD)/sim_four_state

.PHONY: sim-four-state $(addprefix sim-four-state-,$(TB_RUNS))

$(FOUR_STATE_DIR)/files.f: $(TB_FILES) $(RTL_FILES) $(TB_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(TB_MODELS) $(RTL_FILES) $(TB_FILES) > $@

$(addprefix sim-four-state-,$(TB_RUNS)): sim-four-state-%: $(FOUR_STATE_DIR)/files.f
	@$(call simulate,$<,$(TB_TOP),$(FOUR_STATE_DIR)/$*.log,$(TB_ARGS_$*) $(TB_PERIOD)); \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(FOUR_STATE_DIR)/$*.log | tail -n 1); \
	  errors=$$(grep -c '^ERROR' $(FOUR_STATE_DIR)/$*.log); \
	  printf '%-12s exit %d, %s, %d errors\n' $* $$status "$${verdict:-no verdict}" $$errors; \
	  test $$status -eq 0 && test "$$verdict" = "BENCH PASS"

sim-four-state: $(FOUR_STATE_DIR)/files.f
	@failed=0; for run in $(TB_RUNS); do \
	  $(MAKE) --no-print-directory sim-four-state-$$run || failed=1; \
	done; exit $$failed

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
  reset_fab reset_apb reset_min clock_ratio reset_handshake fifo_full
TB_ARGS_workload := +test=workload
TB_ARGS_random-1 := +test=random +seed=1
TB_ARGS_random-2 := +test=random +seed=2
TB_ARGS_directed := +test=directed,state_stream
TB_ARGS_errors := +test=errors
TB_ARGS_stall := +test=stall
TB_ARGS_reset_core := +test=reset_core,reset_core_pass
TB_ARGS_reset_fab := +test=reset_fab
TB_ARGS_reset_apb := +test=reset_apb,reset_apb_events
TB_ARGS_reset_min := +test=reset_min
TB_ARGS_clock_ratio := +test=clock_ratio
TB_ARGS_reset_handshake := +test=reset_handshake
TB_ARGS_fifo_full := +test=fifo_full
TB_PERIOD := +period_ns=0.889

# The parity run needs the fault injector, which is bound into the tables'
# SRAM models, so it has a build of its own
TB_FAULT_RUNS := parity
TB_FAULT_FILES := tb/tlw_tail_fault.sv
TB_FAULT_BIN := $(SIM_DIR)/obj_fault/$(TB_TOP)
TB_ARGS_parity := +test=parity
TB_TIMEOUT := 300

# Every flop, memory and bench variable starts from random values
TB_SEED ?= 1
TB_RANDOM_START := +verilator+rand+reset+2 +verilator+seed+$(TB_SEED)

.PHONY: sim test-sim-parity test-sim-reset-ready $(addprefix sim-,$(TB_RUNS) $(TB_FAULT_RUNS))

# $(1) output folder, $(2) more bench files
define build_bench
	@mkdir -p $(1)
	$(VERILATOR) --binary --timing -Wno-fatal -j $(SIM_JOBS) --x-assign unique --x-initial unique \
	  --top-module $(TB_TOP) \
	  -Mdir $(1) -o $(TB_TOP) $(TB_MODELS) $(RTL_FILES) $(TB_FILES) $(2) \
	  > $(1)/build.log 2>&1 || { tail -n 20 $(1)/build.log; exit 1; }
endef

$(TB_BIN): $(TB_FILES) $(RTL_FILES) $(TB_MODELS)
	$(call build_bench,$(SIM_DIR)/obj)

$(TB_FAULT_BIN): $(TB_FILES) $(TB_FAULT_FILES) $(RTL_FILES) $(TB_MODELS)
	$(call build_bench,$(SIM_DIR)/obj_fault,$(TB_FAULT_FILES))

# A run passes with a BENCH PASS line, no BENCH FAIL or simulator error, and
# exit 0: $(1) binary, $(2) run, $(3) plusargs, $(4) log
define bench_run
	@start=$$(date +%s.%N); \
	  timeout $(TB_TIMEOUT) $(1) $(TB_RANDOM_START) $(3) $(TB_PERIOD) > $(4) 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(4) | tail -n 1); \
	  printf '%-12s %6.1f s  %s\n' $(2) $$seconds "$${verdict:-no verdict, exit $$status}"; \
	  test $$status -eq 0 && test "$$verdict" = "BENCH PASS" \
	    && ! grep -qE 'BENCH FAIL|%Error' $(4)
endef

$(addprefix sim-,$(TB_RUNS)): sim-%: $(TB_BIN)
	$(call bench_run,$(TB_BIN),$*,$(TB_ARGS_$*),$(SIM_DIR)/$*.log)

$(addprefix sim-,$(TB_FAULT_RUNS)): sim-%: $(TB_FAULT_BIN)
	$(call bench_run,$(TB_FAULT_BIN),$*,$(TB_ARGS_$*),$(SIM_DIR)/$*.log)

# Each bad case of the parity run (its plusargs in tests/cases) must fail the
# check that the reopened lines start with the right stamp
PARITY_BAD_CASES := $(wildcard tests/cases/parity_*.args)

test-sim-parity: $(TB_FAULT_BIN)
	@for case in $(PARITY_BAD_CASES); do \
	  log=$(SIM_DIR)/test_$$(basename $$case .args).log; \
	  timeout $(TB_TIMEOUT) $(TB_FAULT_BIN) $(TB_RANDOM_START) $(TB_ARGS_parity) $$(cat $$case) $(TB_PERIOD) \
	    > $$log 2>&1; \
	  grep -q '^BENCH FAIL' $$log || { echo "$$case: the parity run did not fail"; exit 1; }; \
	  grep -m 1 'reopened it' $$log || { echo "$$case: no failure on a reopened line"; exit 1; }; \
	done

# The clock_ratio run must fail with the reset-to-ready bound tightened below
# the sweep that every dropped pass takes
test-sim-reset-ready: $(TB_BIN)
	@log=$(SIM_DIR)/test_reset_ready.log; \
	  timeout $(TB_TIMEOUT) $(TB_BIN) $(TB_RANDOM_START) $(TB_ARGS_clock_ratio) \
	    $$(cat tests/cases/reset_ready_tight.args) $(TB_PERIOD) > $$log 2>&1; \
	  grep -q '^BENCH FAIL' $$log || { echo "the clock_ratio run did not fail"; exit 1; }; \
	  grep -m 1 'cycles after the reset, bound' $$log

sim: $(TB_BIN) $(TB_FAULT_BIN)
	@printf '%s\n' $(TB_RUNS) $(TB_FAULT_RUNS) | xargs -P $(SIM_JOBS) -I{} $(MAKE) --no-print-directory sim-{}

# The same runs in the four-state simulator, from unknown start values. A run
# passes with BENCH PASS and a clean exit, so an assertion that meets an
# unknown value fails it too.
FOUR_STATE_DIR := $(BUILD)/sim_four_state

.PHONY: sim-four-state $(addprefix sim-four-state-,$(TB_RUNS) $(TB_FAULT_RUNS))

$(FOUR_STATE_DIR)/files.f: $(TB_FILES) $(RTL_FILES) $(TB_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(TB_MODELS) $(RTL_FILES) $(TB_FILES) > $@

$(FOUR_STATE_DIR)/files_fault.f: $(TB_FILES) $(TB_FAULT_FILES) $(RTL_FILES) $(TB_MODELS)
	@mkdir -p $(@D)
	@printf '%s\n' $(TB_MODELS) $(RTL_FILES) $(TB_FILES) $(TB_FAULT_FILES) > $@

sim-four-state-parity: $(FOUR_STATE_DIR)/files_fault.f

$(addprefix sim-four-state-,$(TB_RUNS) $(TB_FAULT_RUNS)): sim-four-state-%: $(FOUR_STATE_DIR)/files.f
	@$(call simulate,$(FOUR_STATE_DIR)/$(if $(filter $*,$(TB_FAULT_RUNS)),files_fault.f,files.f),$(TB_TOP),$(FOUR_STATE_DIR)/$*.log,$(TB_ARGS_$*) $(TB_PERIOD)); \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(FOUR_STATE_DIR)/$*.log | tail -n 1); \
	  errors=$$(grep -c '^ERROR' $(FOUR_STATE_DIR)/$*.log); \
	  printf '%-12s exit %d, %s, %d errors\n' $* $$status "$${verdict:-no verdict}" $$errors; \
	  test $$status -eq 0 && test "$$verdict" = "BENCH PASS"

sim-four-state: $(FOUR_STATE_DIR)/files.f
	@failed=0; for run in $(TB_RUNS) $(TB_FAULT_RUNS); do \
	  $(MAKE) --no-print-directory sim-four-state-$$run || failed=1; \
	done; exit $$failed

# Mutants 95 and 98 (core_takes without its RUN term): the FIFO with the
# mutant's free count and idle flag beside its own, then the pass end
# sequence and pass state fed either pair
FORMAL_DIR := $(BUILD)/formal

.PHONY: formal-core-takes

$(FORMAL_DIR)/tlw_fifo.sv: rtl/tlw_fifo.sv tb/formal/fifo_dual.sed
	@mkdir -p $(@D)
	sed -f tb/formal/fifo_dual.sed $< > $@

formal-core-takes: $(FORMAL_DIR)/tlw_fifo.sv
	cd tb/formal && sby -f --prefix ../../$(FORMAL_DIR)/fifo_core_takes fifo_core_takes.sby prove cover
	cd tb/formal && sby -f --prefix ../../$(FORMAL_DIR)/flush_pair flush_pair.sby prove cover

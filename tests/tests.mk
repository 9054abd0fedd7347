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
# The netlist is written from the final database unless SCAN_SIM_DB names
# another, since the tree stage reorders the chains. The chain lengths come
# from the stitch report of the same build.
SCAN_SIM_DB ?= $(FINAL).odb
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

# Synchronizer latency
# The RTL's synchronizers pass every bit of a bus in the same cycle, so a
# crossing that relies on that passes every plain run. Here the crossing runs
# take a model in place of each synchronizer, in which a changed input bit
# enters the chain in the cycle it is seen or, at random (+sync_seed), one
# cycle later.
SYNC_LATENCY_DIR := $(BUILD)/sync_latency
# The RTL may be a patched copy, so files are matched by name
SYNC_WRAPPERS := tlw_sync_bit.sv tlw_sync_clear.sv tlw_reset_sync.sv
SYNC_LATENCY_RTL := $(foreach file,$(RTL_FILES),$(if $(filter $(SYNC_WRAPPERS),$(notdir $(file))),tests/sync_latency/$(notdir $(file)),$(file)))
SYNC_LATENCY_FILES := tests/sync_latency/tlw_sync_late.sv $(TB_MODELS) $(SYNC_LATENCY_RTL) $(TB_FILES)
SYNC_LATENCY_RUNS := reset_handshake clock_ratio random-1 random-2
SYNC_LATENCY_PERIODS := 0.889 0.800
SYNC_LATENCY_SEEDS := 1 2 3

# Each bad case patches a copy of one RTL file
SYNC_BAD_CASES := $(basename $(notdir $(wildcard tests/cases/sync_*.sed)))
SYNC_CASE_FILE_sync_fifo_binary_pointers := $(filter %/tlw_fifo.sv,$(RTL_FILES))
SYNC_CASE_FILE_sync_bus_data_synchronized := $(filter %/tlw_bus_sync.sv,$(RTL_FILES))

.PHONY: sync-latency-sim test-sync-latency-sim
.PRECIOUS: $(SYNC_LATENCY_DIR)/%/files.f

$(SYNC_LATENCY_DIR)/rtl/files.f: $(SYNC_LATENCY_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $(SYNC_LATENCY_FILES) > $@

# A sed script that no longer matches stops here, and not later as a case
# that is never caught. plain.f builds the copy with the RTL's own
# synchronizers.
$(SYNC_LATENCY_DIR)/%/files.f: tests/cases/%.sed $(SYNC_LATENCY_FILES) $(RTL_FILES)
	@mkdir -p $(@D)
	sed -f $< $(SYNC_CASE_FILE_$*) > $(@D)/$(notdir $(SYNC_CASE_FILE_$*))
	@! cmp -s $(SYNC_CASE_FILE_$*) $(@D)/$(notdir $(SYNC_CASE_FILE_$*)) \
	  || { echo "$<: no line of $(SYNC_CASE_FILE_$*) changed"; exit 1; }
	@printf '%s\n' $(subst $(SYNC_CASE_FILE_$*),$(@D)/$(notdir $(SYNC_CASE_FILE_$*)),$(SYNC_LATENCY_FILES)) > $@
	@printf '%s\n' $(subst $(SYNC_CASE_FILE_$*),$(@D)/$(notdir $(SYNC_CASE_FILE_$*)),$(TB_MODELS) $(RTL_FILES) $(TB_FILES)) \
	  > $(@D)/plain.f

# One run at each period and latency seed ("-" for none): $(1) file list,
# $(2) verdict file, $(3) run, $(4) seeds. A run passes with exit 0 and
# BENCH PASS as its last verdict. Each verdict line holds the run, period,
# seed, seconds and PASS, or FAIL with the first error.
define sync_latency_run
	@for period in $(SYNC_LATENCY_PERIODS); do for seed in $(4); do \
	  log=$(dir $(2))$(3)_$${period}_$${seed}.log; \
	  latency=; test "$$seed" = - || latency=+sync_seed=$$seed; \
	  start=$$(date +%s.%N); \
	  timeout $(TB_TIMEOUT) $(call simulate,$(1),$(TB_TOP),$$log,$(TB_ARGS_$(3)) $$latency +period_ns=$$period); \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  result=PASS; \
	  test $$status -eq 0 && test "$$verdict" = "BENCH PASS" \
	    || result="FAIL $$(grep -m 1 '^ERROR' $$log || echo "exit $$status, no error line")"; \
	  printf '%-16s %s %s %5.1fs %s\n' $(3) $$period $$seed $$seconds "$$result" >> $(2).partial; \
	done; done

endef

define sync_latency_runs
	@mkdir -p $(dir $(2))
	@rm -f $(2).partial
	$(foreach run,$(SYNC_LATENCY_RUNS),$(call sync_latency_run,$(1),$(2),$(run),$(3)))
	@mv $(2).partial $(2)
endef

$(SYNC_LATENCY_DIR)/%/verdicts.txt: $(SYNC_LATENCY_DIR)/%/files.f tests/tests.mk tb/tb.mk
	$(call sync_latency_runs,$<,$@,$(SYNC_LATENCY_SEEDS))

$(SYNC_LATENCY_DIR)/%/plain.txt: $(SYNC_LATENCY_DIR)/%/files.f tests/tests.mk tb/tb.mk
	$(call sync_latency_runs,$(@D)/plain.f,$@,-)

sync-latency-sim: $(SYNC_LATENCY_DIR)/rtl/verdicts.txt
	@cat $<
	@! grep -q ' FAIL' $<

# Each bad case must fail a run that the unmodified design passes, with a
# BENCH FAIL line, so that a failing build or a run that the design fails
# anyway does not count. The plain runs of each copy are listed too.
test-sync-latency-sim: $(SYNC_LATENCY_DIR)/rtl/verdicts.txt \
  $(foreach case,$(SYNC_BAD_CASES),$(SYNC_LATENCY_DIR)/$(case)/verdicts.txt $(SYNC_LATENCY_DIR)/$(case)/plain.txt)
	@failed=0; for case in $(SYNC_BAD_CASES); do \
	  dir=$(SYNC_LATENCY_DIR)/$$case; \
	  caught=$$(awk 'NR == FNR { good[$$1 " " $$2 " " $$3] = $$5; next } \
	    $$5 == "FAIL" && good[$$1 " " $$2 " " $$3] == "PASS" { print $$1 "_" $$2 "_" $$3 }' \
	    $(SYNC_LATENCY_DIR)/rtl/verdicts.txt $$dir/verdicts.txt); \
	  first=; for run in $$caught; do \
	    grep -q '^BENCH FAIL' $$dir/$$run.log && { first=$$run; break; }; \
	  done; \
	  plain=$$(grep -c ' PASS$$' $$dir/plain.txt); \
	  echo "$$case: the plain testbench passes $$plain of $$(wc -l < $$dir/plain.txt) runs"; \
	  if [ -z "$$first" ]; then \
	    echo "$$case: no run that the RTL passes failed the testbench"; failed=1; continue; \
	  fi; \
	  echo "$$case: $$(echo $$caught | wc -w) runs fail that the RTL passes, first $$first:"; \
	  grep -m 3 '^ERROR at ' $$dir/$$first.log; \
	  grep -m 1 '^BENCH FAIL' $$dir/$$first.log; \
	done; exit $$failed

# Heaviest miss stream with every bin in the same step of its line, at the
# clk_core period of each speed grade. The turns whose appends cross bytes 8,
# 16 and 24 bring their word writes all at once, which the stream of the
# workload goal spreads out. Each period's run must pass and print the
# stream's figure, at most the goal of the heavy stream.
IN_STEP_DIR := $(BUILD)/heavy_in_step
IN_STEP_PERIODS := 0.889 0.800
IN_STEP_GOAL := 2000
IN_STEP_FIGURE := miss_heavy_cycles_per_kprim
IN_STEP_BAD_CASES := $(wildcard tests/cases/heavy_*.log)

.PHONY: heavy-in-step-sim test-heavy-in-step-sim

$(IN_STEP_DIR)/files.f: $(TB_MODELS) $(RTL_FILES) $(TB_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $^ > $@

$(IN_STEP_DIR)/workload_%.log: $(IN_STEP_DIR)/files.f
	-timeout $(TB_TIMEOUT) $(call simulate,$<,$(TB_TOP),$@,+test=workload +heavy_in_step +period_ns=$*)

heavy-in-step-sim: $(foreach period,$(IN_STEP_PERIODS),$(IN_STEP_DIR)/workload_$(period).log) scripts/judge_figure.sh
	@failed=0; for period in $(IN_STEP_PERIODS); do \
	  scripts/judge_figure.sh $(IN_STEP_DIR)/workload_$$period.log $(IN_STEP_FIGURE) $(IN_STEP_GOAL) "in step at $$period ns" \
	    || failed=1; \
	done; exit $$failed

# Each bad log (over the goal, a failed run, no figure, an unparsed figure)
# must be rejected
test-heavy-in-step-sim: scripts/judge_figure.sh $(IN_STEP_BAD_CASES)
	@test -n "$(IN_STEP_BAD_CASES)" || { echo "no bad cases in tests/cases"; exit 1; }
	@for log in $(IN_STEP_BAD_CASES); do \
	  ! scripts/judge_figure.sh $$log $(IN_STEP_FIGURE) $(IN_STEP_GOAL) "$$(basename $$log .log)" || exit 1; \
	done

# Write-out cover counts
# Every bench run at both periods, with tests/writeout_cover.sv bound into
# the core to count the write-out's rarer cases (deferred words, lines left
# behind, evictions and closes across a word boundary). Each run must pass,
# and each case must occur in at least one run.
COVER_DIR := $(BUILD)/writeout_cover
COVER_PERIODS := 0.889 0.800
COVER_FILES := $(TB_MODELS) $(RTL_FILES) $(TB_FILES) tests/writeout_cover.sv

.PHONY: writeout-cover-sim

$(COVER_DIR)/files.f $(COVER_DIR)/fault.f &: $(COVER_FILES) $(TB_FAULT_FILES)
	@mkdir -p $(COVER_DIR)
	@printf '%s\n' $(COVER_FILES) > $(COVER_DIR)/files.f
	@printf '%s\n' $(COVER_FILES) $(TB_FAULT_FILES) > $(COVER_DIR)/fault.f

# $(1) file list, $(2) run
define cover_run
	@for period in $(COVER_PERIODS); do \
	  log=$(COVER_DIR)/$(2)_$$period.log; \
	  timeout $(TB_TIMEOUT) $(call simulate,$(1),$(TB_TOP),$$log,$(TB_ARGS_$(2)) +period_ns=$$period); \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -n 1); \
	  printf '%-16s %s %s\n' $(2) $$period "$${verdict:-no verdict, exit $$status}"; \
	  test $$status -eq 0 && test "$$verdict" = "BENCH PASS" || echo FAIL >> $(COVER_DIR)/failed; \
	done

endef

writeout-cover-sim: $(COVER_DIR)/files.f
	@rm -f $(COVER_DIR)/failed $(COVER_DIR)/*.log
	$(foreach run,$(TB_RUNS),$(call cover_run,$(COVER_DIR)/files.f,$(run)))
	$(foreach run,$(TB_FAULT_RUNS),$(call cover_run,$(COVER_DIR)/fault.f,$(run)))
	scripts/judge_cover.sh $(COVER_DIR)/*.log
	@test ! -f $(COVER_DIR)/failed

# A case that no run reaches, and logs with no counts, must be rejected
COVER_BAD_CASES := $(wildcard tests/cases/writeout_cover_*.log)

.PHONY: test-writeout-cover-sim
test-writeout-cover-sim: scripts/judge_cover.sh $(COVER_BAD_CASES)
	@test -n "$(COVER_BAD_CASES)" || { echo "no bad cases in tests/cases"; exit 1; }
	@for log in $(COVER_BAD_CASES); do \
	  echo "$$log:"; ! scripts/judge_cover.sh $$log || exit 1; \
	done

# The register map's test of the bench, a run of its own in make sim and in
# the four-state runs (the sign-off bench runs it with the errors test)
TB_RUNS += registers
TB_ARGS_registers := +test=registers

.PHONY: sim-registers sim-four-state-registers
sim-registers: $(TB_BIN)
	$(call bench_run,$(TB_BIN),registers,$(TB_ARGS_registers),$(SIM_DIR)/registers.log)

sim-four-state-registers: $(FOUR_STATE_DIR)/files.f
	@$(call simulate,$(FOUR_STATE_DIR)/files.f,$(TB_TOP),$(FOUR_STATE_DIR)/registers.log,$(TB_ARGS_registers) $(TB_PERIOD)); \
	  status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(FOUR_STATE_DIR)/registers.log | tail -n 1); \
	  errors=$$(grep -c '^ERROR' $(FOUR_STATE_DIR)/registers.log); \
	  printf '%-12s exit %d, %s, %d errors\n' registers $$status "$${verdict:-no verdict}" $$errors; \
	  test $$status -eq 0 && test "$$verdict" = "BENCH PASS"

# The proof of FIFO mutants 95 and 98 (now drawn as 96 and 99) on the FIFO
# with its read-ahead queue behind clock gates: the bench's own job file
# lists no clock gate, so this one adds the gate and the cell's model
.PHONY: formal-core-takes-gated
formal-core-takes-gated: $(FORMAL_DIR)/tlw_fifo.sv
	cd tests/formal && sby -f --prefix ../../$(FORMAL_DIR)/gated_core_takes fifo_core_takes.sby prove cover
	cd tb/formal && sby -f --prefix ../../$(FORMAL_DIR)/flush_pair flush_pair.sby prove cover

# Port detail bench, also a sign-off extra bench: the unstrobed lanes of a
# line write and the latency of a close below byte 16, at both periods
PORT_DETAIL_DIR := $(BUILD)/port_detail
PORT_DETAIL_TOP := tlw_port_detail_tb
PORT_DETAIL_FILES := tb/tlw_tb_pkg.sv tb/tlw_ref_model.sv tb/tlw_apb_driver.sv tb/tlw_prim_driver.sv \
  tests/tlw_port_detail_tb.sv
PORT_DETAIL_RUNS := stale_lanes close_commit
PORT_DETAIL_PERIODS := 0.889 0.800
PORT_DETAIL_CASES := $(basename $(notdir $(wildcard tests/cases/port_detail_*.sed)))

# Each case changes one RTL line and must fail its run with the bench's own
# error, since the RTL assertions also fire on the first one
PORT_DETAIL_FILE_port_detail_store_every_word := rtl/tlw_core.sv
PORT_DETAIL_RUN_port_detail_store_every_word := stale_lanes
PORT_DETAIL_FILE_port_detail_commit_on_follow := rtl/tlw_line_writeout.sv
PORT_DETAIL_RUN_port_detail_commit_on_follow := close_commit

.PHONY: port-detail-sim test-port-detail-sim

$(PORT_DETAIL_DIR)/rtl/files.f: $(TB_MODELS) $(RTL_FILES) $(PORT_DETAIL_FILES)
	@mkdir -p $(@D)
	@printf '%s\n' $^ > $@

$(PORT_DETAIL_DIR)/%/files.f: tests/cases/%.sed $(TB_MODELS) $(RTL_FILES) $(PORT_DETAIL_FILES)
	@mkdir -p $(@D)
	sed -f $< $(PORT_DETAIL_FILE_$*) > $(@D)/$(notdir $(PORT_DETAIL_FILE_$*))
	@! cmp -s $(PORT_DETAIL_FILE_$*) $(@D)/$(notdir $(PORT_DETAIL_FILE_$*)) \
	  || { echo "$<: no line of $(PORT_DETAIL_FILE_$*) changed"; exit 1; }
	@printf '%s\n' $(subst $(PORT_DETAIL_FILE_$*),$(@D)/$(notdir $(PORT_DETAIL_FILE_$*)),$(TB_MODELS) \
	  $(RTL_FILES) $(PORT_DETAIL_FILES)) > $@

# $(1) copy, $(2) run, $(3) period
define port_detail_run
	timeout $(TB_TIMEOUT) $(call simulate,$(PORT_DETAIL_DIR)/$(1)/files.f,$(PORT_DETAIL_TOP),$(PORT_DETAIL_DIR)/$(1)/$(2)_$(3).log,+test=$(2) +period_ns=$(3)); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(PORT_DETAIL_DIR)/$(1)/$(2)_$(3).log | tail -n 1); \
	  printf '%-40s %-13s %s %s\n' $(1) $(2) $(3) "$${verdict:-no verdict}"
endef

port-detail-sim: $(PORT_DETAIL_DIR)/rtl/files.f
	@failed=0; $(foreach run,$(PORT_DETAIL_RUNS),$(foreach period,$(PORT_DETAIL_PERIODS), \
	  $(call port_detail_run,rtl,$(run),$(period)); \
	  test "$$verdict" = "BENCH PASS" || failed=1;)) exit $$failed

test-port-detail-sim: $(foreach case,$(PORT_DETAIL_CASES),$(PORT_DETAIL_DIR)/$(case)/files.f)
	@test -n "$(PORT_DETAIL_CASES)" || { echo "no port detail cases in tests/cases"; exit 1; }
	@failed=0; $(foreach case,$(PORT_DETAIL_CASES),$(foreach period,$(PORT_DETAIL_PERIODS), \
	  $(call port_detail_run,$(case),$(PORT_DETAIL_RUN_$(case)),$(period)); \
	  test "$$verdict" != "BENCH PASS" || failed=1; \
	  grep -m 1 '^ERROR at ' $(PORT_DETAIL_DIR)/$(case)/$(PORT_DETAIL_RUN_$(case))_$(period).log || failed=1;)) \
	  exit $$failed

# Mutant 19 (the state log's ready with its line term held high): no cell
# that would write a record finds ready low, on S0, S1 and the log with the
# core's pass state and the rest of the core free. The bad case, a room that
# ignores the waiting line, must fail from reset.
STATE_LOG_BAD := $(FORMAL_DIR)/state_log_bad/tlw_state_log.sv

.PHONY: formal-state-log-ready test-formal-state-log-ready

$(STATE_LOG_BAD): tests/cases/state_log_room_ignores_waiting_line.sed rtl/tlw_state_log.sv
	@mkdir -p $(@D)
	sed -f $< rtl/tlw_state_log.sv > $@
	@! cmp -s rtl/tlw_state_log.sv $@ || { echo "$<: no line of rtl/tlw_state_log.sv changed"; exit 1; }

formal-state-log-ready:
	cd tests/formal && sby -f --prefix ../../$(FORMAL_DIR)/state_log_ready state_log_ready.sby prove cover

test-formal-state-log-ready: $(STATE_LOG_BAD)
	cd tests/formal && ! sby -f --prefix ../../$(FORMAL_DIR)/state_log_ready state_log_ready.sby bad \
	  > ../../$(FORMAL_DIR)/state_log_ready_bad.log 2>&1
	grep -m 1 'Assert failed' $(FORMAL_DIR)/state_log_ready_bad.log
	grep -m 1 'DONE (FAIL' $(FORMAL_DIR)/state_log_ready_bad.log

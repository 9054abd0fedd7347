# ECO 1 testbench on the released RTL

ECO_BENCH_DIR := $(BUILD)/eco1_bench
ECO_BENCH_RTL ?= rtl
ECO_BENCH_FILES := $(patsubst tb/%,$(ECO_DIR)/tb/%,$(TB_FILES))
ECO_BENCH_ARGS := +test=registers

.PHONY: test-eco1-bench

# Each case of the registers run must pass alone on the patched RTL and fail
# on ECO_BENCH_RTL, where its first error after the case began is printed.
# The cases are those that a whole run on the patched RTL names.
test-eco1-bench: $(ECO_RTL_STAMP) $(ECO_TB_STAMP)
	@rm -rf $(ECO_BENCH_DIR) && mkdir -p $(ECO_BENCH_DIR)
	@printf '%s\n' $(TB_MODELS) $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL_FILES)) $(ECO_BENCH_FILES) \
	  > $(ECO_BENCH_DIR)/patched.f
	@printf '%s\n' $(TB_MODELS) $(patsubst rtl/%,$(ECO_BENCH_RTL)/%,$(RTL_FILES)) $(ECO_BENCH_FILES) \
	  > $(ECO_BENCH_DIR)/released.f
	@dir=$(ECO_BENCH_DIR); \
	  timeout $(TB_TIMEOUT) $(call simulate,$$dir/patched.f,$(TB_TOP),$$dir/patched.log,$(ECO_BENCH_ARGS) $(TB_PERIOD)) \
	    && grep -q '^BENCH PASS' $$dir/patched.log \
	    || { echo "the registers run fails on $(ECO_DIR)/rtl"; grep -m 3 '^ERROR' $$dir/patched.log; exit 1; }; \
	  cases=$$(sed -n 's/^NOTE at .*: registers case //p' $$dir/patched.log); \
	  test -n "$$cases" || { echo "the registers run names no case"; exit 1; }; \
	  failed=0; \
	  for case in $$cases; do \
	    good=$$dir/patched_$$case.log; \
	    bad=$$dir/released_$$case.log; \
	    timeout $(TB_TIMEOUT) $(call simulate,$$dir/patched.f,$(TB_TOP),$$good,$(ECO_BENCH_ARGS) +case=$$case $(TB_PERIOD)) \
	      && grep -q '^BENCH PASS' $$good \
	      || { echo "$$case: fails alone on $(ECO_DIR)/rtl"; failed=1; continue; }; \
	    timeout $(TB_TIMEOUT) $(call simulate,$$dir/released.f,$(TB_TOP),$$bad,$(ECO_BENCH_ARGS) +case=$$case $(TB_PERIOD)); \
	    first=$$(awk -v name="$$case" '$$0 ~ ("registers case " name "$$") { seen = 1 } \
	      seen && /^ERROR at / { print; exit }' $$bad); \
	    if grep -q '^BENCH FAIL' $$bad && [ -n "$$first" ]; then \
	      echo "$$case: $$first"; \
	    else \
	      echo "$$case: not caught on $(ECO_BENCH_RTL)"; failed=1; \
	    fi; \
	  done; \
	  exit $$failed

# Protocol models, checked with rumur

OUT ?= ../build/model
MODEL_THREADS ?= 2
TIMEOUT ?= 300
MODELS := combine fifo_reset

# Changed models that must fail, with the failure that each must show. A
# case is named after the model that it changes.
CASES := $(basename $(notdir $(wildcard $(MODELS:%=../tests/cases/%_*.sed))))
model_of = $(firstword $(foreach model,$(MODELS),$(if $(filter $(model)_%,$(1)),$(model))))

# The FIFO model's pass ends in a state that only repeats itself, so only a
# state with no rule left counts as a deadlock there
RUMUR_FLAGS_fifo_reset := --deadlock-detection stuck

.PHONY: all cases clean
.SECONDARY:
all: $(MODELS:%=$(OUT)/%.log) cases

cases: $(CASES:%=$(OUT)/cases/%.log)

$(OUT)/%.c: %.m | $(OUT)
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$*) --colour off --output $@ $<

$(OUT)/%: $(OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier that errors, crashes or runs out of time fails the target, and
# so does a log without the verdict line.
$(OUT)/%.log: $(OUT)/%
	timeout $(TIMEOUT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -A2 'State Space Explored' $@ | tail -1

# A case passes when its verifier stops with the error named on the case's
# first line
$(OUT)/cases/%.m: ../tests/cases/%.sed $(MODELS:%=%.m) | $(OUT)/cases
	sed -f $< $(call model_of,$*).m > $@
	! cmp -s $@ $(call model_of,$*).m || { echo "$<: changes nothing"; exit 1; }

$(OUT)/cases/%.c: $(OUT)/cases/%.m
	rumur --threads $(MODEL_THREADS) $(RUMUR_FLAGS_$(call model_of,$*)) --colour off --output $@ $<

$(OUT)/cases/%.log: $(OUT)/cases/% ../tests/cases/%.sed
	! timeout $(TIMEOUT) $< > $@.tmp 2>&1
	grep -F "$$(sed -n '1s/^# expect: //p' ../tests/cases/$*.sed)" $@.tmp || { tail -20 $@.tmp; exit 1; }
	mv $@.tmp $@

$(OUT) $(OUT)/cases:
	mkdir -p $@

clean:
	rm -rf $(OUT)

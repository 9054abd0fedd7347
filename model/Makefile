# Protocol models, checked with rumur

OUT ?= ../build/model
MODEL_THREADS ?= 2
TIMEOUT ?= 300
MODELS := combine fifo_reset

.PHONY: all clean
.SECONDARY:
all: $(MODELS:%=$(OUT)/%.log)

$(OUT)/%.c: %.m | $(OUT)
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

$(OUT)/%: $(OUT)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# A verifier that errors, crashes or runs out of time fails the target, and
# so does a log without the verdict line.
$(OUT)/%.log: $(OUT)/%
	timeout $(TIMEOUT) $< > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	grep -q 'No error found' $@.tmp || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -A2 'State Space Explored' $@ | tail -1

$(OUT):
	mkdir -p $@

clean:
	rm -rf $(OUT)

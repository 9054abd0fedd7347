# ECO 1 on the release 1.3 layout
#
# The released rtl/, tb/, constraints and layout scripts stay as they are, so
# the base layout rebuilds to its recorded digest. ECO 1 patches copies of
# rtl/ and tb/ under $(ECO_DIR), synthesizes the patched RTL with the
# released script, and applies its gate-level patch to the base's final
# layout.

ECO_DIR := $(BUILD)/eco1
ECO_PATCH_DIR := eco/eco1
ECO_RTL_STAMP := $(ECO_DIR)/rtl.done
ECO_TB_STAMP := $(ECO_DIR)/tb.done

.PHONY: eco1-sources

eco1-sources: $(ECO_RTL_STAMP) $(ECO_TB_STAMP)

# Patched copies
# $(1) folder, $(2) patch
define patch_copy
	@rm -rf $(ECO_DIR)/$(1) && mkdir -p $(ECO_DIR)
	cp -r $(1) $(ECO_DIR)/$(1)
	patch --no-backup-if-mismatch -s -p1 -d $(ECO_DIR) < $(2)
	@touch $@
endef

$(ECO_RTL_STAMP): $(wildcard rtl/*.sv) $(ECO_PATCH_DIR)/rtl.patch
	$(call patch_copy,rtl,$(ECO_PATCH_DIR)/rtl.patch)

$(ECO_TB_STAMP): $(shell find tb -type f) $(ECO_PATCH_DIR)/tb.patch
	$(call patch_copy,tb,$(ECO_PATCH_DIR)/tb.patch)

$(patsubst %,$(ECO_DIR)/%,$(wildcard rtl/*.sv)): $(ECO_RTL_STAMP)
$(patsubst %,$(ECO_DIR)/%,$(shell find tb -type f)): $(ECO_TB_STAMP)

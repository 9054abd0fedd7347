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

# Synthesis of the patched RTL with the released script
ECO_STAGE := $(ECO_DIR)/$(TOP)
ECO_NETLIST := $(ECO_STAGE)/synth/$(TOP).v
ECO_JSON := design_eco1.json
ECO_SUBMAKE_ARGS := ECO_SUBMAKE=1 STAGE_DIR=$(ECO_STAGE) DESIGN_JSON=$(ECO_JSON) VIEWS_DIR=$(ECO_DIR)/handoff

.PHONY: eco1-synth
eco1-synth: $(ECO_RTL_STAMP)
	$(MAKE) $(ECO_SUBMAKE_ARGS) $(ECO_NETLIST)

# Gate-level patch on the base layout
# The patch moves pins of spare and existing cells and unroutes the nets
# whose pins change, the scratch session routes only those nets, and their
# wiring is spliced into the patched DEF. Nothing else of the base changes.
ECO_BASE_DEF ?= $(BUILD)/$(TOP)/final/$(TOP).def
ECO_FINAL := $(ECO_STAGE)/final/$(TOP)
ECO_LOG_DIR := $(ECO_STAGE)/logs
ECO_REPORT_DIR := $(ECO_STAGE)/reports
ECO_PATCH := $(ECO_PATCH_DIR)/patch.txt
ECO_NETS := $(ECO_STAGE)/nets.txt
ECO_STEP_SCRIPTS := eco/read_layout.tcl

ifndef ECO_SUBMAKE

.PHONY: eco1 eco1-layout
eco1: eco1-sources eco1-synth eco1-layout

eco1-layout: $(ECO_FINAL).def $(ECO_FINAL).odb $(ECO_FINAL).gds

$(ECO_STAGE)/patched.def $(ECO_NETS) &: $(ECO_BASE_DEF) $(ECO_PATCH) eco/apply.tcl $(ECO_STEP_SCRIPTS)
	$(call run_eco_step,eco/apply.tcl,apply,ECO_INPUT_DEF=$(ECO_BASE_DEF) ECO_PATCH=$(ECO_PATCH) \
	  ECO_NETS=$(ECO_NETS) ECO_OUTPUT_DEF=$(ECO_STAGE)/patched.def)

$(ECO_STAGE)/scratch.def: $(ECO_STAGE)/patched.def $(ECO_NETS) eco/route.tcl $(ECO_STEP_SCRIPTS)
	@mkdir -p $(ECO_REPORT_DIR)
	$(call run_eco_step,eco/route.tcl,route,ECO_INPUT_DEF=$< ECO_NETS=$(ECO_NETS) \
	  ECO_REPORT_DIR=$(ECO_REPORT_DIR) ECO_OUTPUT_DEF=$@)

$(ECO_FINAL).def: $(ECO_STAGE)/patched.def $(ECO_STAGE)/scratch.def $(ECO_NETS) eco/splice.py
	@mkdir -p $(@D)
	$(PYTHON) eco/splice.py $(ECO_STAGE)/patched.def $(ECO_STAGE)/scratch.def $(ECO_NETS) $@.new
	mv $@.new $@

$(ECO_FINAL).odb: $(ECO_FINAL).def eco/final.tcl $(ECO_STEP_SCRIPTS)
	$(call run_eco_step,eco/final.tcl,final,ECO_INPUT_DEF=$< ECO_FINAL=$(ECO_FINAL))

$(ECO_FINAL).gds: $(ECO_FINAL).def $(FLOW_DIR)/gds.py
	rm -f $@
	$(MAKE) $(ECO_SUBMAKE_ARGS) -o $(ECO_FINAL).def $@

endif
include eco/endpoints.mk

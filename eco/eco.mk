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

# The base must be release 1.3 as it was signed off: its final DEF and
# netlist, rebuilt by make, against the digests recorded from that release.
# The test reads a copy of the DEF with one character changed.
BASE_DIGEST := eco/base.sha256
BASE_FILES := $(TOP)/final/$(TOP).def $(TOP)/final/$(TOP).v
BAD_BASE_DIR := $(ECO_DIR)/bad_base

.PHONY: base-digest check-base-digest test-check-base-digest
base-digest: $(addprefix $(BUILD)/,$(BASE_FILES))
	$(PYTHON) scripts/check_digest.py write $(BASE_DIGEST) $(BUILD) $(BASE_FILES)

check-base-digest: $(addprefix $(BUILD)/,$(BASE_FILES))
	$(PYTHON) scripts/check_digest.py check $(BASE_DIGEST) $(BUILD)

test-check-base-digest: $(addprefix $(BUILD)/,$(BASE_FILES))
	@rm -rf $(BAD_BASE_DIR) && mkdir -p $(BAD_BASE_DIR)/$(TOP)/final
	cp $(BUILD)/$(TOP)/final/$(TOP).v $(BAD_BASE_DIR)/$(TOP)/final/
	sed '0,/^DESIGN /s/^DESIGN .*/&\n/' $(BUILD)/$(TOP)/final/$(TOP).def > $(BAD_BASE_DIR)/$(TOP)/final/$(TOP).def
	! $(PYTHON) scripts/check_digest.py check $(BASE_DIGEST) $(BAD_BASE_DIR) > $(BAD_BASE_DIR)/check.log
	grep -m 1 '^FAIL $(TOP)/final/$(TOP).def' $(BAD_BASE_DIR)/check.log

# Bad cases of the ECO's own checks
# A layout routed with one held net left free, a clk_core leaf net beside
# the patch, must fail the endpoint comparison, and a patch list with one
# net left out must fail the rerouted-net comparison.
ECO_FREE_NET := clknet_leaf_124_clk_core_trunk_net_2
ECO_BAD_STAGE := $(ECO_DIR)/bad_route
ECO_BAD_DEF := $(ECO_BAD_STAGE)/held_net_free.def

ifndef ECO_SUBMAKE
$(ECO_BAD_STAGE)/scratch.def: $(ECO_STAGE)/patched.def $(ECO_NETS) eco/route.tcl $(ECO_STEP_SCRIPTS)
	@mkdir -p $(@D)
	$(call run_eco_step,eco/route.tcl,route_free_net,ECO_INPUT_DEF=$< ECO_NETS=$(ECO_NETS) ECO_FREE_NETS=$(ECO_FREE_NET) \
	  ECO_REPORT_DIR=$(@D) ECO_OUTPUT_DEF=$@)

$(ECO_BAD_STAGE)/held_net_free.def: $(ECO_STAGE)/patched.def $(ECO_BAD_STAGE)/scratch.def eco/splice.py
	$(PYTHON) eco/splice.py $(ECO_STAGE)/patched.def $(ECO_BAD_STAGE)/scratch.def $(ECO_NETS) $@ $(ECO_FREE_NET)
endif

include eco/endpoints.mk

# The frozen check's rerouted nets against the patch's list, read from the
# sign-off run of each ECO configuration; the test reads the patch with one
# net left out
ECO_CONFIGS := $(TOP)_eco1 $(TOP)_eco1_1250
ECO_SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: check-eco-nets test-check-eco-nets
check-eco-nets:
	$(foreach config,$(ECO_CONFIGS),$(PYTHON) scripts/check_eco_nets.py $(ECO_PATCH) signoff/eco1.toml \
	  $(ECO_SIGNOFF_OUT)/$(config)/report.json &&) true

test-check-eco-nets:
	@mkdir -p $(ECO_DIR)/bad_list
	grep -v '^net _44574_ ' $(ECO_PATCH) > $(ECO_DIR)/bad_list/patch.txt
	! $(PYTHON) scripts/check_eco_nets.py $(ECO_DIR)/bad_list/patch.txt signoff/eco1.toml \
	  $(ECO_SIGNOFF_OUT)/$(TOP)_eco1/report.json > $(ECO_DIR)/bad_list/check.log
	grep -m 1 '^FAIL net _44574_ is rerouted but not in' $(ECO_DIR)/bad_list/check.log

# The run record's picture of ECO 1: its nets' wires over the APB registers
# and cluster x4y0, with the cells whose pins the patch moves marked
.PHONY: eco1-picture
eco1-picture: $(ECO_FINAL).def scripts/save_image.tcl $(ECO_PATCH)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< IMAGE=doc/eco1.png IMAGE_WIDTH=640 MARK_ECO=$(ECO_PATCH) \
	  IMAGE_AREA="94 0 116 45" openroad -no_splash -exit scripts/save_image.tcl > $(ECO_LOG_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_LOG_DIR)/picture.log; exit 1; }

# Setup at SS and hold at FF on every path through ECO 1's changed nets, in
# both modes of each grade, and the clock pins of its new flops: a report
# for the run record, not a check
ECO_PATH_REPORTS := 1125 1250
.PHONY: report-eco-paths
report-eco-paths: $(ECO_FINAL).def scripts/report_eco_paths.tcl scripts/read_def_corner.tcl
	$(foreach grade,$(ECO_PATH_REPORTS),$(foreach corner,slow fast,$(call run_own_check,scripts/report_eco_paths.tcl,$(ECO_FINAL).def,eco_paths_$(grade)_$(corner),CHECK_CORNER=$(corner) ECO_PATCH=$(ECO_PATCH) SDC_FUNC=$(if $(filter 1125,$(grade)),$(SDC_FUNC_1125),$(SDC_FUNC)) )$(newline)))
report-eco-paths: private LOG_DIR = $(ECO_LOG_DIR)
report-eco-paths: private REPORT_DIR = $(ECO_REPORT_DIR)

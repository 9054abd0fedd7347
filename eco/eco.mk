# Metal-only ECO on the released layout
#
# The ECO is named on the command line (make metal-eco ECO=eco2), and
# eco/README.rst lists the files it brings. The released rtl/, tb/,
# constraints and layout scripts stay as they are, so make rebuilds the
# released layout to eco/base.sha256. The ECO patches copies of rtl/ and tb/
# under build/$(ECO), synthesizes the patched RTL with the released script,
# and applies its gate-level patch to the released layout's final DEF.

# The released layout's final DEF and netlist, as make rebuilt them, against
# the digests that make signoff recorded. The test reads a copy of the DEF
# with one line added.
BASE_DIGEST ?= eco/base.sha256
BASE_FILES := $(TOP)/final/$(TOP).def $(TOP)/final/$(TOP).v
BAD_BASE_DIR := $(BUILD)/bad_base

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

ECO ?=
ECO_SOURCE_DIR ?= eco/$(ECO)
ECO_JSON ?= design_$(ECO).json
ECO_CONFIG_DIR ?= signoff
ECO_BASE_RTL ?= rtl
ECO_BASE_TB ?= tb

ECO_TARGETS := metal-eco eco-sources eco-synth eco-layout eco-signoff check-eco-nets test-check-eco-nets \
  check-eco-endpoints test-check-eco-endpoints report-eco-paths eco-picture
.PHONY: $(ECO_TARGETS)

ifeq ($(strip $(ECO)),)

$(ECO_TARGETS):
	@echo "$@: no ECO named; run make $@ ECO=<name> with the ECO's files in place (eco/README.rst)" >&2
	@exit 1

else

ifneq ($(words $(ECO))$(findstring /,$(ECO)),1)
$(error ECO must be one word without a slash, not '$(ECO)')
endif
ifeq ($(wildcard $(ECO_SOURCE_DIR)/patch.txt),)
$(error ECO $(ECO) has no gate-level patch $(ECO_SOURCE_DIR)/patch.txt)
endif

ECO_DIR := $(BUILD)/$(ECO)
ECO_PATCH := $(ECO_SOURCE_DIR)/patch.txt
ECO_RTL_STAMP := $(ECO_DIR)/rtl.done
ECO_TB_STAMP := $(ECO_DIR)/tb.done

metal-eco: eco-sources eco-synth eco-layout

eco-sources: $(ECO_RTL_STAMP) $(ECO_TB_STAMP)

# Patched copies
# $(1) released folder, $(2) name of the copy, $(3) patch
define patch_copy
	@rm -rf $(ECO_DIR)/$(2) && mkdir -p $(ECO_DIR)
	cp -r $(1) $(ECO_DIR)/$(2)
	patch --no-backup-if-mismatch -s -p1 -d $(ECO_DIR) < $(3)
	@touch $@
endef

ECO_BASE_RTL_FILES := $(wildcard $(ECO_BASE_RTL)/*.sv)
ECO_BASE_TB_FILES := $(shell find $(ECO_BASE_TB) -type f)

$(ECO_RTL_STAMP): $(ECO_BASE_RTL_FILES) $(ECO_SOURCE_DIR)/rtl.patch
	$(call patch_copy,$(ECO_BASE_RTL),rtl,$(ECO_SOURCE_DIR)/rtl.patch)

$(ECO_TB_STAMP): $(ECO_BASE_TB_FILES) $(ECO_SOURCE_DIR)/tb.patch
	$(call patch_copy,$(ECO_BASE_TB),tb,$(ECO_SOURCE_DIR)/tb.patch)

$(patsubst $(ECO_BASE_RTL)/%,$(ECO_DIR)/rtl/%,$(ECO_BASE_RTL_FILES)): $(ECO_RTL_STAMP)
$(patsubst $(ECO_BASE_TB)/%,$(ECO_DIR)/tb/%,$(ECO_BASE_TB_FILES)): $(ECO_TB_STAMP)

# Synthesis of the patched RTL with the released script
ECO_STAGE := $(ECO_DIR)/$(TOP)
ECO_NETLIST := $(ECO_STAGE)/synth/$(TOP).v
ECO_SUBMAKE_ARGS := ECO_SUBMAKE=1 STAGE_DIR=$(ECO_STAGE) DESIGN_JSON=$(ECO_JSON) VIEWS_DIR=$(ECO_DIR)/handoff

eco-synth: $(ECO_RTL_STAMP)
	$(MAKE) $(ECO_SUBMAKE_ARGS) $(ECO_NETLIST)

# Gate-level patch on the base layout
# The patch moves pins of spare and existing cells and unroutes the nets
# whose pins change, the scratch session routes only those nets, and their
# wiring is spliced into the patched DEF. Nothing else of the base changes.
ECO_BASE_DEF := $(BUILD)/$(TOP)/final/$(TOP).def
ECO_BASE_CHECK := $(ECO_DIR)/base_digest.log
ECO_FINAL := $(ECO_STAGE)/final/$(TOP)
ECO_LOG_DIR := $(ECO_STAGE)/logs
ECO_REPORT_DIR := $(ECO_STAGE)/reports
ECO_NETS := $(ECO_STAGE)/nets.txt
ECO_STEP_SCRIPTS := eco/read_layout.tcl eco/nets.tcl

ifndef ECO_SUBMAKE

eco-layout: $(ECO_FINAL).def $(ECO_FINAL).odb $(ECO_FINAL).gds

# The patch is applied only to a base whose digest matches the record. The
# check runs every time and its log is rewritten only when it changes, so a
# record named afresh is read even when it is older than the log.
$(ECO_BASE_CHECK): $(addprefix $(BUILD)/,$(BASE_FILES)) FORCE
	@mkdir -p $(@D)
	@{ echo '$(BASE_DIGEST)'; $(PYTHON) scripts/check_digest.py check $(BASE_DIGEST) $(BUILD); } > $@.new 2>&1 \
	  || { cat $@.new; rm -f $@.new $@; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@tail -1 $@

$(ECO_STAGE)/patched.def $(ECO_NETS) &: $(ECO_BASE_DEF) $(ECO_BASE_CHECK) $(ECO_PATCH) eco/apply.tcl $(ECO_STEP_SCRIPTS)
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

# Sign-off of both grades on the ECO layout, each in a folder of its own
ECO_CONFIGS := $(TOP)_$(ECO) $(TOP)_$(ECO)_1250
ECO_SIGNOFF_OUT := $(BUILD)/signoff

eco-signoff: metal-eco
	$(foreach config,$(ECO_CONFIGS),signoff run $(ECO_CONFIG_DIR)/$(config).toml --out $(ECO_SIGNOFF_OUT)/$(config)$(newline))

# Bad cases of the ECO's own checks
# A layout routed with one held net left free must fail the endpoint
# comparison. That net is the clk_core leaf net whose driver stands nearest
# to the patch's cells, so its new route runs among the ECO's wires.
ECO_BAD_STAGE := $(ECO_DIR)/bad_route
ECO_BAD_DEF := $(ECO_BAD_STAGE)/held_net_free.def
ECO_FREE_NET_FILE := $(ECO_BAD_STAGE)/free_net.txt
ECO_FREE_NET_CLOCK := clk_core

ifndef ECO_SUBMAKE
$(ECO_FREE_NET_FILE): $(ECO_STAGE)/patched.def $(ECO_PATCH) $(ECO_NETS) eco/free_net.tcl scripts/read_def_corner.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	$(call run_eco_step,eco/free_net.tcl,free_net,ECO_INPUT_DEF=$< ECO_PATCH=$(ECO_PATCH) ECO_NETS=$(ECO_NETS) \
	  ECO_FREE_NET_CLOCK=$(ECO_FREE_NET_CLOCK) ECO_FREE_NET_FILE=$@)

$(ECO_BAD_STAGE)/scratch.def: $(ECO_STAGE)/patched.def $(ECO_NETS) $(ECO_FREE_NET_FILE) eco/route.tcl $(ECO_STEP_SCRIPTS)
	$(call run_eco_step,eco/route.tcl,route_free_net,ECO_INPUT_DEF=$< ECO_NETS=$(ECO_NETS) \
	  ECO_FREE_NETS="$$(cat $(ECO_FREE_NET_FILE))" ECO_REPORT_DIR=$(@D) ECO_OUTPUT_DEF=$@)

$(ECO_BAD_DEF): $(ECO_STAGE)/patched.def $(ECO_BAD_STAGE)/scratch.def $(ECO_FREE_NET_FILE) eco/splice.py
	$(PYTHON) eco/splice.py $(ECO_STAGE)/patched.def $(ECO_BAD_STAGE)/scratch.def $(ECO_NETS) $@ "$$(cat $(ECO_FREE_NET_FILE))"
endif

include eco/endpoints.mk

# The frozen check's rerouted nets against the patch's list, read from the
# sign-off run of each grade. The test reads the patch without its first
# listed net.
ECO_FROZEN := $(ECO_CONFIG_DIR)/$(ECO).toml
ECO_BAD_LIST := $(ECO_DIR)/bad_list

check-eco-nets: $(ECO_PATCH) $(ECO_FROZEN)
	$(foreach config,$(ECO_CONFIGS),$(PYTHON) scripts/check_eco_nets.py $(ECO_PATCH) $(ECO_FROZEN) \
	  $(ECO_SIGNOFF_OUT)/$(config)/report.json &&) true

test-check-eco-nets: $(ECO_PATCH) $(ECO_FROZEN)
	@mkdir -p $(ECO_BAD_LIST)
	@dropped=$$(awk '$$1 == "net" { print $$2; exit }' $(ECO_PATCH)); \
	  test -n "$$dropped" || { echo "test-check-eco-nets: $(ECO_PATCH) lists no net"; exit 1; }; \
	  awk -v net="$$dropped" '!($$1 == "net" && $$2 == net)' $(ECO_PATCH) > $(ECO_BAD_LIST)/patch.txt; \
	  if $(PYTHON) scripts/check_eco_nets.py $(ECO_BAD_LIST)/patch.txt $(ECO_FROZEN) \
	    $(ECO_SIGNOFF_OUT)/$(firstword $(ECO_CONFIGS))/report.json > $(ECO_BAD_LIST)/check.log 2>&1; then \
	    echo "test-check-eco-nets: passes without $$dropped in the list"; exit 1; \
	  fi; \
	  grep -m 1 "^FAIL net $$dropped is rerouted but not in" $(ECO_BAD_LIST)/check.log \
	    || { cat $(ECO_BAD_LIST)/check.log; exit 1; }

# Picture of the ECO's nets over the patch cells' bounding box and a margin
# (um) around it, with the cells whose pins the patch moves marked
ECO_PICTURE ?= doc/$(ECO).png
ECO_PICTURE_MARGIN := 10

eco-picture: $(ECO_FINAL).def scripts/save_image.tcl $(ECO_PATCH)
	@mkdir -p $(ECO_LOG_DIR)
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< IMAGE=$(ECO_PICTURE) IMAGE_WIDTH=640 MARK_ECO=$(ECO_PATCH) \
	  IMAGE_MARGIN=$(ECO_PICTURE_MARGIN) openroad -no_splash -exit scripts/save_image.tcl > $(ECO_LOG_DIR)/picture.log 2>&1 \
	  || { tail -20 $(ECO_LOG_DIR)/picture.log; exit 1; }
	@grep '^save_image: ' $(ECO_LOG_DIR)/picture.log

# Setup at SS and hold at FF on every path through the changed nets, in both
# modes of each grade, and the clock pins of the new flops: a report for the
# run record, not a check
ECO_PATH_REPORTS := 1125 1250
report-eco-paths: $(ECO_FINAL).def scripts/report_eco_paths.tcl scripts/read_def_corner.tcl
	$(foreach grade,$(ECO_PATH_REPORTS),$(foreach corner,slow fast,$(call run_own_check,scripts/report_eco_paths.tcl,$(ECO_FINAL).def,eco_paths_$(grade)_$(corner),CHECK_CORNER=$(corner) ECO_PATCH=$(ECO_PATCH) SDC_FUNC=$(if $(filter 1125,$(grade)),$(SDC_FUNC_1125),$(SDC_FUNC)) )$(newline)))
report-eco-paths: private LOG_DIR = $(ECO_LOG_DIR)
report-eco-paths: private REPORT_DIR = $(ECO_REPORT_DIR)

endif

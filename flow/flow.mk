# Layout flow of jwaneng_tlw, one script and one database per stage

FLOW_DIR := flow
STAGE_DIR = $(BUILD)/$(TOP)
LOG_DIR = $(STAGE_DIR)/logs
REPORT_DIR = $(STAGE_DIR)/reports
PYTHON ?= python3

export FLOW_DIR TOP THREADS

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
  OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
export CELL_LIBS := $(foreach vt,RVT LVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(CELL_LIB_GROUPS))))
MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
export MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
export MACRO_LIBS := $(MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
export PLACE_SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Constraints
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/scan_shift.sdc
export SDC_FILE := $(SDC_FUNC)

# Synthesis
DESIGN_JSON ?= design.json
export SYNTH_DONT_USE := $(DONT_USE_CELLS)
export NETLIST = $(STAGE_DIR)/synth/$(TOP).v

# Floorplan
export CORE_WIDTH := 174.204
export CORE_HEIGHT := 145.26
export CORE_MARGIN := 1.08
export MACRO_HALO := 2.0
export MACRO_CHANNEL := 8.0
export CHANNEL_MOUTH := 4.0
export TAP_DISTANCE := 25
export ROW_MIN_WIDTH := 14
export PDN_M5_PITCH := 5.4
export PDN_M6_PITCH := 5.4
export PDN_M7_PITCH := 10.8
FLOORPLAN_SETTINGS := CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO MACRO_CHANNEL CHANNEL_MOUTH TAP_DISTANCE ROW_MIN_WIDTH \
  PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH DONT_USE_CELLS

# Routing
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Placement
export SCAN_CHAINS := 16
export PLACE_DENSITY := 0.62
PLACE_SETTINGS := SCAN_CHAINS PLACE_DENSITY

# Trial clock tree
export CTS_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_R
export INSERTION_BUDGET := 350
CTS_SETTINGS := CTS_BUFFERS CTS_ROOT_BUFFER INSERTION_BUDGET

# Content stamps
# A stage runs again when the stamp of its inputs changes. The stamp is
# rewritten only when the hash of the inputs' content and the stage's settings
# differs from the last one, so a touched but unchanged file rebuilds nothing.
define stamp_rule
$(STAGE_DIR)/stamps/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $$(filter-out FORCE,$$^); echo '$$(foreach name,$(3),$$(name)=$$($$(name)))'; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

READ_SCRIPTS := $(FLOW_DIR)/read.tcl $(SDC_FUNC)

# Synthesis
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
RTL_INCLUDES := $(shell jq -r '(.inc // [])[]' $(DESIGN_JSON) 2>/dev/null)
SYNTH_DIR = $(STAGE_DIR)/synth
SYNTH_INPUTS := tools/synth.tcl $(SDC_FUNC) $(DESIGN_JSON) $(RTL_FILES)
$(eval $(call stamp_rule,synth,$(SYNTH_INPUTS),SYNTH_DONT_USE CELL_LIBS MACRO_LIBS))
$(NETLIST): $(STAGE_DIR)/stamps/synth.sum
	$(run_synthesis)

# Floorplan, power grid, pins and scan swap
FLOORPLAN_INPUTS := $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/pins.tcl \
  $(FLOW_DIR)/scan_swap.tcl $(READ_SCRIPTS) $(NETLIST)
$(eval $(call stamp_rule,floorplan,$(FLOORPLAN_INPUTS),$(FLOORPLAN_SETTINGS)))
$(STAGE_DIR)/2_floorplan.odb: $(STAGE_DIR)/stamps/floorplan.sum
	$(call run_layout,floorplan,,$@)

# First global placement and scan stitching, then timing-driven placement
GLOBAL_INPUTS := $(FLOW_DIR)/place_global.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_domains.tcl $(READ_SCRIPTS) \
  $(STAGE_DIR)/2_floorplan.odb
$(eval $(call stamp_rule,place_global,$(GLOBAL_INPUTS),$(PLACE_SETTINGS)))
$(STAGE_DIR)/3_1_global.odb: $(STAGE_DIR)/stamps/place_global.sum
	$(call run_layout,place_global,$(STAGE_DIR)/2_floorplan.odb,$@)

# Electrical repair
REPAIR_INPUTS := $(FLOW_DIR)/place_repair.tcl $(READ_SCRIPTS) $(STAGE_DIR)/3_1_global.odb
$(eval $(call stamp_rule,place_repair,$(REPAIR_INPUTS),$(PLACE_SETTINGS)))
$(STAGE_DIR)/3_2_repair.odb: $(STAGE_DIR)/stamps/place_repair.sum
	$(call run_layout,place_repair,$(STAGE_DIR)/3_1_global.odb,$@)

# Detailed placement, placed DEF and timing at the slow corner
DETAIL_INPUTS := $(FLOW_DIR)/place_detail.tcl $(FLOW_DIR)/report_timing.tcl $(READ_SCRIPTS) $(STAGE_DIR)/3_2_repair.odb
$(eval $(call stamp_rule,place_detail,$(DETAIL_INPUTS),$(PLACE_SETTINGS)))
$(STAGE_DIR)/3_3_detail.odb: $(STAGE_DIR)/stamps/place_detail.sum
	$(call run_layout,place_detail,$(STAGE_DIR)/3_2_repair.odb,$@)

# Trial clock tree on the placement
CTS_INPUTS := $(FLOW_DIR)/cts_trial.tcl $(FLOW_DIR)/report_timing.tcl $(READ_SCRIPTS) $(STAGE_DIR)/3_3_detail.odb
$(eval $(call stamp_rule,cts_trial,$(CTS_INPUTS),$(CTS_SETTINGS)))
$(STAGE_DIR)/4_cts_trial.odb: $(STAGE_DIR)/stamps/cts_trial.sum
	$(call run_layout,cts_trial,$(STAGE_DIR)/3_3_detail.odb,$@)

.PHONY: synth floorplan place cts-trial ci-flow ci-equiv image

synth: $(NETLIST)

floorplan: $(STAGE_DIR)/2_floorplan.odb

place: $(STAGE_DIR)/3_3_detail.odb

cts-trial: $(STAGE_DIR)/4_cts_trial.odb

# CI: synthesis through global placement, then the stage checks
ci-flow: $(STAGE_DIR)/3_1_global.odb
	MODE_SDC=$(SDC_FUNC) $(call run_check,scripts/check_stage.tcl,$<,check_func)
	MODE_SDC=$(SDC_SHIFT) $(call run_check,scripts/check_stage.tcl,$<,check_scan_shift)

# Equivalence of the CI flow's netlist against the RTL
EQUIV_NETLIST = $(STAGE_DIR)/3_1_global.v
ci-equiv: $(STAGE_DIR)/3_1_global.odb $(NETLIST)

# Picture of the placed layout, from the DEF in an OpenROAD session
image: $(STAGE_DIR)/3_3_detail.odb
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$(STAGE_DIR)/3_placed.def IMAGE=$(STAGE_DIR)/placed.png \
	  openroad -no_splash -exit scripts/save_image.tcl > $(LOG_DIR)/image.log 2>&1

# Floorplan and scan targets on the placed design, and the same check seen to
# fail on settings that the layout does not meet
.PHONY: check-floorplan test-check-floorplan
check-floorplan: $(STAGE_DIR)/3_3_detail.odb
	$(call check_floorplan,flow/flow.mk) > $(LOG_DIR)/check_floorplan.log 2>&1 \
	  || { grep -E 'FAIL|rror' $(LOG_DIR)/check_floorplan.log; exit 1; }
	@tail -1 $(LOG_DIR)/check_floorplan.log

test-check-floorplan: $(STAGE_DIR)/3_3_detail.odb
	! $(call check_floorplan,tests/cases/floorplan_bad.mk) > $(LOG_DIR)/test_check_floorplan.log 2>&1
	grep FAIL $(LOG_DIR)/test_check_floorplan.log

define check_floorplan
PLACED_DEF=$(STAGE_DIR)/3_placed.def FLOW_SETTINGS=$(1) openroad -no_splash -exit scripts/check_floorplan.tcl
endef

# Layout flow of jwaneng_tlw, one script and one database per stage

FLOW_DIR := flow
STAGE_DIR = $(BUILD)/$(TOP)
LOG_DIR = $(STAGE_DIR)/logs
REPORT_DIR = $(STAGE_DIR)/reports
PYTHON ?= python3

export FLOW_DIR TOP THREADS

# Kit
# The flow scripts' ASAP7 platform, where the machine installs them unless
# FLOW_HOME says otherwise
FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
  OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
export CELL_LIBS := $(foreach vt,RVT LVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt),$(CELL_LIB_GROUPS))))
export CLOCK_LIBS := $(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,$(subst %,SLVT,AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz SEQ_%_SS_nldm_220123.lib))
MACROS := fakeram_256x64 fakeram7_128x64 fakeregfile_128x64 fakeregfile_64x64
export MACRO_LEFS := $(MACROS:%=$(PLATFORM_DIR)/lef/%.lef)
export MACRO_LIBS := $(MACROS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
export PLACE_SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Constraints
# One layout serves both speed grades. It is built and repaired against the
# functional constraints of grade 1250 (clk_core at 800 ps), and the release
# grade's file differs from them only in that period and the bounds that
# follow it.
SDC_FUNC := constraints/func_1250.sdc
SDC_FUNC_1125 := constraints/func.sdc
SDC_SHARED := constraints/func_shared.sdc
SDC_SHIFT := constraints/scan_shift.sdc
export SDC_FILE := $(SDC_FUNC)
export SDC_FUNC SDC_FUNC_1125 SDC_SHIFT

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
# Spare clusters every 25 um each way, each within 5 um of its grid point,
# and no row site further than 30 um from a cluster
export SPARE_PITCH := 25
export SPARE_SEARCH := 5
export SPARE_REACH := 30
# The combine region is packed to 0.70: at 0.62 and 0.55 the same members
# spread further and missed 0.800 ns by 36 and 144 ps in the ECO stage's timing
export COMBINE_REGION_DENSITY := 0.70
export COMBINE_REGION_FLOPS := u_core.u_combine_* u_core.u_entry_encode.* u_core.u_flush.* u_core.u_line_writeout.* \
  u_core.u_state_log.* u_core.u_prim_in.* u_core.u_level_select.* u_core_reset_sync.*
FLOORPLAN_SETTINGS := CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO MACRO_CHANNEL CHANNEL_MOUTH TAP_DISTANCE ROW_MIN_WIDTH \
  PDN_M5_PITCH PDN_M6_PITCH PDN_M7_PITCH SPARE_PITCH SPARE_SEARCH SPARE_REACH COMBINE_REGION_DENSITY COMBINE_REGION_FLOPS DONT_USE_CELLS

# Routing
export MIN_ROUTING_LAYER := M2
export MAX_ROUTING_LAYER := M7

# Placement
export SCAN_CHAINS := 16
export PLACE_DENSITY := 0.62
export PORT_BUFFER := BUFx2_ASAP7_75t_R
# SRAM read ends under this setup slack at placement (ps, 0.800 ns, ideal
# clocks) stand beside a spare cluster. After the tree they read 20 to 30 ps
# less, and at 60 ps only the parity event flop moved, which left the flush
# data registers 28 um from a cluster at a spare cost of their whole slack.
export SPARE_FIT_SLACK := 100
export SPARE_FIT_CLASSES := {SRAM read} other
export SPARE_DETOUR_COST := 1.3
PLACE_SETTINGS := SCAN_CHAINS PLACE_DENSITY PORT_BUFFER SPARE_FIT_SLACK SPARE_FIT_CLASSES SPARE_DETOUR_COST

# Trial clock tree
export CTS_BUFFERS := BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_R
export INSERTION_BUDGET := 350
CTS_SETTINGS := CTS_BUFFERS CTS_ROOT_BUFFER INSERTION_BUDGET

# Clock trees
export CLOCK_WIRE_LAYER := M5
export CLOCK_MUX_CELL := AO22x2_ASAP7_75t_SL
export MUX_SELECT_INVERTER := INVx2_ASAP7_75t_R
# An entry's gate drives the buffers of its flop groups across the combine
# region. ICGx4 slowed that 63 fF net's edge to 184 ps at SS and the group
# buffers to 107 ps, and the gated flops were the latest sinks. ICGx5 with
# four buffers a gate takes about 1 mW off the clock at TT, but its layout
# raised the SRAM outputs' switching above the starting layout's.
export CLOCK_GATE_CELL := ICGx8DC_ASAP7_75t_SL
export CLOCK_BUFFERS := BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export CLOCK_ROOT_BUFFER := BUFx16f_ASAP7_75t_SL
export TRUNK_BUFFER := BUFx16f_ASAP7_75t_SL
export TRUNK_STEP := 200
# The M6 and M7 width tables step from 0.032 to 0.16 um, so the trunk takes
# 0.16 um where twice the minimum width is not allowed, at twice the spacing
export TRUNK_WIDTH := 0.16
# Longest trunk that keeps clk_core insertion at SS 50 ps under its cap, as
# the specification derives it
export TRUNK_LIMIT := 110
export COMBINE_PATTERN := u_core.u_combine_*
export GATE_BUFFER := BUFx12f_ASAP7_75t_SL
export GATE_GROUP_SIZE := 10
# A gate's buffers are split into parts of at most this span (half
# perimeter, um), each part of several with a driver of its own
export GATE_SPAN := 60
export GATE_DRIVER := BUFx16f_ASAP7_75t_SL
export MACRO_CLOCK_BUFFER := BUFx16f_ASAP7_75t_SL
# A macro buffer further than this from its feed's driver gets a repeater.
# With the repeaters fed from one level up, 100 um kept every clock pin under
# 56 ps at SS with 5 repeaters, and 120 um let two macro buffers' edges reach
# 65 ps. At 100 um one feed net of the gated tree read 59.0 ps at SS, under
# the 10% of room that every net keeps, and 80 um kept 10.9% with 12
# repeaters.
export MACRO_FEED_REACH := 80
export CTS_MAX_SKEW := 40
export CTS_OPTIONS :=
export SCAN_DELAY_BUFFER := BUFx2_ASAP7_75t_SL
export SCAN_DELAY_LIMIT := 40
export SCAN_BALANCE_STEP := -10
export SCAN_BRANCH_STEP := 40
# About two gate buffer groups of flops along a chain
export SCAN_REORDER_WINDOW := 24
TREE_SETTINGS := CLOCK_WIRE_LAYER CLOCK_MUX_CELL MUX_SELECT_INVERTER CLOCK_GATE_CELL CLOCK_BUFFERS CLOCK_ROOT_BUFFER TRUNK_BUFFER \
  TRUNK_STEP TRUNK_WIDTH TRUNK_LIMIT COMBINE_PATTERN GATE_BUFFER GATE_GROUP_SIZE GATE_SPAN GATE_DRIVER MACRO_CLOCK_BUFFER MACRO_FEED_REACH CTS_MAX_SKEW CTS_OPTIONS SCAN_DELAY_BUFFER \
  SCAN_DELAY_LIMIT SCAN_BALANCE_STEP SCAN_BRANCH_STEP SCAN_REORDER_WINDOW MACRO_HALO ELECTRICAL_MARGIN

# Repair behind the tree and on routed wires
export SETUP_MARGIN := 10
export HOLD_MARGIN := 10
export HOLD_BUFFER_PERCENT := 20
# Setup repair times clk_fab with this uncertainty (ps), 30 above the
# constraints' 30. Repair stops 5 to 10 ps above its aim, and at 45 the AXI
# input paths kept only 26.7 ps against release 1.4's 32.7.
export CLK_FAB_REPAIR_UNCERTAINTY := 60
# Slew and capacitance room that electrical repair keeps on every net, in
# percent of each limit; 10 is the target, read on extracted wires
export ELECTRICAL_MARGIN := 12
REPAIR_SETTINGS := CLK_FAB_REPAIR_UNCERTAINTY SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT CLOCK_WIRE_LAYER ELECTRICAL_MARGIN

# Routing
export MIN_CLOCK_TRUNK_LAYER := M6
export ROUTING_ADJUSTMENT := 0.3
export ROUTE_SLACK_LIMIT := 20
# Plain fillers of each flavor, no decaps, since decaps laid after routing
# can break spacing to the wires
export FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
ROUTE_SETTINGS := MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLOCK_TRUNK_LAYER ROUTING_ADJUSTMENT ROUTE_SLACK_LIMIT FILL_CELLS \
  $(REPAIR_SETTINGS)

# ECO
# The ECO times with the router's extraction. A further round can take the
# sign-off run's extraction and hold reports by naming their folder, as in
# make eco ECO_PARASITICS=build/signoff/jwaneng_tlw/parasitics. It is never
# the default, because the own checks of make signoff would then rebuild the
# ECO from the sign-off run's files and judge a layout that it never saw.
export ECO_PARASITICS ?=
# Hold is repaired to 15 ps in the ECO and delay cells go ahead of every end
# still under 12 ps: the block must keep 10 ps at FF, since flat timing at
# the chip reads hold inside it 4 to 6 ps worse, and the sign-off extraction
# read the released layout's worst hold end 1.3 ps below this timer. A delay
# cell takes up to 60 ps of setup at SS, so ends with less room keep the
# repair's buffers alone.
export ECO_SETUP_MARGIN := 5
export ECO_HOLD_MARGIN := 15
export ECO_HOLD_TARGET := 12
export ECO_DELAY_ROOM := 60
export ECO_DELAY_CELL := HB2xp67_ASAP7_75t_R
ECO_SETTINGS := CLOCK_BUFFERS ECO_PARASITICS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_TARGET ECO_DELAY_ROOM ECO_DELAY_CELL HOLD_BUFFER_PERCENT \
  $(ROUTE_SETTINGS)

# Targets of the own checks
# The core was sized for 54% from the first synthesis. The netlist still moves
# by a few hundred square microns, so utilization is held within 2 points
# (about 500 um2) of the target.
export SKEW_LIMIT := 80
export UTILIZATION_TARGET := 54
export UTILIZATION_TOLERANCE := 2
export SLVT_LIMIT := 28
export HOLD_AREA_LIMIT := 8
# SRAM read ends under this setup slack (ps) get the spare trial, above the
# largest spare cost that the trial has measured (85 ps)
export SPARE_TRIAL_SLACK := 100

# GDS
export LAYER_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
export CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY := fake.*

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

READ_SCRIPTS := $(FLOW_DIR)/read.tcl $(SDC_FUNC) $(SDC_SHARED)

# Synthesis
RTL_FILES := $(shell jq -r '.files[]' $(DESIGN_JSON) 2>/dev/null)
RTL_INCLUDES := $(shell jq -r '(.inc // [])[]' $(DESIGN_JSON) 2>/dev/null)
SYNTH_DIR = $(STAGE_DIR)/synth
SYNTH_INPUTS := tools/synth.tcl $(SDC_FUNC) $(SDC_SHARED) $(DESIGN_JSON) $(RTL_FILES)
$(eval $(call stamp_rule,synth,$(SYNTH_INPUTS),SYNTH_DONT_USE CELL_LIBS MACRO_LIBS))
$(NETLIST): $(STAGE_DIR)/stamps/synth.sum
	$(run_synthesis)

# Floorplan, power grid, pins and scan swap
FLOORPLAN_INPUTS := $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/spares.tcl $(FLOW_DIR)/pins.tcl \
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
DETAIL_INPUTS := $(FLOW_DIR)/place_detail.tcl $(FLOW_DIR)/path_classes.tcl $(FLOW_DIR)/report_timing.tcl $(READ_SCRIPTS) $(STAGE_DIR)/3_2_repair.odb
$(eval $(call stamp_rule,place_detail,$(DETAIL_INPUTS),$(PLACE_SETTINGS)))
$(STAGE_DIR)/3_3_detail.odb: $(STAGE_DIR)/stamps/place_detail.sum
	$(call run_layout,place_detail,$(STAGE_DIR)/3_2_repair.odb,$@)

# Trial clock tree on the placement
CTS_INPUTS := $(FLOW_DIR)/cts_trial.tcl $(FLOW_DIR)/report_timing.tcl $(READ_SCRIPTS) $(STAGE_DIR)/3_3_detail.odb
$(eval $(call stamp_rule,cts_trial,$(CTS_INPUTS),$(CTS_SETTINGS)))
$(STAGE_DIR)/4_cts_trial.odb: $(STAGE_DIR)/stamps/cts_trial.sum
	$(call run_layout,cts_trial,$(STAGE_DIR)/3_3_detail.odb,$@)

# Clock trees, and the scan_clk branches balanced in scan_shift
CTS_STAGE_INPUTS := $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/scan_reorder.tcl $(FLOW_DIR)/clock_nets.tcl $(READ_SCRIPTS) $(SDC_SHIFT) $(STAGE_DIR)/3_3_detail.odb
$(eval $(call stamp_rule,cts,$(CTS_STAGE_INPUTS),$(TREE_SETTINGS)))
$(STAGE_DIR)/4_cts.odb: $(STAGE_DIR)/stamps/cts.sum
	$(call run_layout,cts,$(STAGE_DIR)/3_3_detail.odb,$@)

# Setup and hold repair behind the tree, both modes at both corners
SCENE_SCRIPTS := $(FLOW_DIR)/read_scenes.tcl $(FLOW_DIR)/report_scenes.tcl $(SDC_FUNC) $(SDC_SHARED) $(SDC_SHIFT)
CTS_REPAIR_INPUTS := $(FLOW_DIR)/cts_repair.tcl $(FLOW_DIR)/clock_nets.tcl $(SCENE_SCRIPTS) $(STAGE_DIR)/4_cts.odb
$(eval $(call stamp_rule,cts_repair,$(CTS_REPAIR_INPUTS),$(REPAIR_SETTINGS)))
$(STAGE_DIR)/5_repair.odb: $(STAGE_DIR)/stamps/cts_repair.sum
	$(call run_layout,cts_repair,$(STAGE_DIR)/4_cts.odb,$@)

# Global route with repair, detailed route, fill
GROUTE_INPUTS := $(FLOW_DIR)/route_global.tcl $(FLOW_DIR)/clock_nets.tcl $(SCENE_SCRIPTS) $(STAGE_DIR)/5_repair.odb
$(eval $(call stamp_rule,route_global,$(GROUTE_INPUTS),$(ROUTE_SETTINGS)))
$(STAGE_DIR)/6_1_groute.odb: $(STAGE_DIR)/stamps/route_global.sum
	$(call run_layout,route_global,$(STAGE_DIR)/5_repair.odb,$@)

DROUTE_INPUTS := $(FLOW_DIR)/route_detail.tcl $(SCENE_SCRIPTS) $(STAGE_DIR)/6_1_groute.odb
$(eval $(call stamp_rule,route_detail,$(DROUTE_INPUTS),$(ROUTE_SETTINGS)))
$(STAGE_DIR)/6_2_droute.odb: $(STAGE_DIR)/stamps/route_detail.sum
	$(call run_layout,route_detail,$(STAGE_DIR)/6_1_groute.odb,$@)

FILL_INPUTS := $(FLOW_DIR)/fill.tcl $(READ_SCRIPTS) $(STAGE_DIR)/6_2_droute.odb
$(eval $(call stamp_rule,fill,$(FILL_INPUTS),FILL_CELLS))
$(STAGE_DIR)/6_3_fill.odb: $(STAGE_DIR)/stamps/fill.sum
	$(call run_layout,fill,$(STAGE_DIR)/6_2_droute.odb,$@)

# ECO on the routed layout, with the sign-off run's parasitics where
# ECO_PARASITICS names a folder that holds them
ECO_INPUTS := $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/clock_nets.tcl $(SCENE_SCRIPTS) $(STAGE_DIR)/6_3_fill.odb \
  $(wildcard $(addprefix $(ECO_PARASITICS)/,SS.spef FF.spef))
$(eval $(call stamp_rule,eco,$(ECO_INPUTS),$(ECO_SETTINGS)))
$(STAGE_DIR)/7_eco.odb: $(STAGE_DIR)/stamps/eco.sum
	$(call run_layout,eco,$(STAGE_DIR)/6_3_fill.odb,$@)

# Final database, DEF, netlist, GDS and picture
FINAL_DIR = $(STAGE_DIR)/final
FINAL = $(FINAL_DIR)/$(TOP)
export FINAL_DIR
FINAL_INPUTS := $(FLOW_DIR)/final.tcl $(READ_SCRIPTS) $(STAGE_DIR)/7_eco.odb
$(eval $(call stamp_rule,final,$(FINAL_INPUTS),TAP_CELL FILL_CELLS))
$(FINAL).def: $(STAGE_DIR)/stamps/final.sum
	@mkdir -p $(FINAL_DIR)
	$(call run_layout,final,$(STAGE_DIR)/7_eco.odb,)

$(FINAL).gds: $(FINAL).def $(FLOW_DIR)/gds.py
	LEF_FILES="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" \
	  klayout -zz -r $(FLOW_DIR)/gds.py -rd def=$< -rd out=$@ > $(LOG_DIR)/gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/gds.log; rm -f $@; exit 1; }
	@tail -1 $(LOG_DIR)/gds.log

$(FINAL).png: $(FINAL).def scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< IMAGE=$@ \
	  openroad -no_splash -exit scripts/save_image.tcl > $(LOG_DIR)/final_image.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/final_image.log; exit 1; }

# The README's picture, 640 pixels wide
.PHONY: picture
picture: $(FINAL).def scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< IMAGE=doc/layout.png IMAGE_WIDTH=640 \
	  openroad -no_splash -exit scripts/save_image.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

# The spare map of the integration notes: macros and spare clusters
.PHONY: spare-picture
spare-picture: $(FINAL).def scripts/save_image.tcl
	QT_QPA_PLATFORM=offscreen PLACED_DEF=$< IMAGE=doc/spares.png IMAGE_WIDTH=640 MARK_SPARES=1 \
	  openroad -no_splash -exit scripts/save_image.tcl > $(LOG_DIR)/spare_picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/spare_picture.log; exit 1; }

# Hand-off views
# One Liberty view and SPEF for each corner, and the SDC of each mode and
# corner on the block's ports
VIEWS_DIR = $(BUILD)/handoff
export VIEWS_DIR
CORNERS := SS FF
corner_name = $(if $(filter SS,$(1)),slow,fast)
VIEW_FILES = $(foreach corner,$(CORNERS),$(addprefix $(VIEWS_DIR)/$(TOP)_,$(corner).lib $(corner).spef func_$(corner).sdc \
  func_1125_$(corner).sdc scan_shift_$(corner).sdc)) \
  $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v
VIEW_INPUTS := $(FLOW_DIR)/views.tcl $(SDC_FUNC) $(SDC_FUNC_1125) $(SDC_SHARED) $(SDC_SHIFT)

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef &: $(FINAL).def $(VIEW_INPUTS)
	$(call run_views,liberty,$(call corner_name,$*),func)

$(VIEWS_DIR)/$(TOP)_func_%.sdc: $(FINAL).def $(VIEWS_DIR)/$(TOP)_%.spef $(VIEW_INPUTS)
	$(call run_views,constraints,$(call corner_name,$*),func)

$(VIEWS_DIR)/$(TOP)_scan_shift_%.sdc: $(FINAL).def $(VIEWS_DIR)/$(TOP)_%.spef $(VIEW_INPUTS)
	$(call run_views,constraints,$(call corner_name,$*),scan_shift)

$(VIEWS_DIR)/$(TOP)_func_1125_%.sdc: $(FINAL).def $(VIEWS_DIR)/$(TOP)_%.spef $(VIEW_INPUTS)
	$(call run_views,constraints,$(call corner_name,$*),func_1125)

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(FINAL).def $(FLOW_DIR)/views.tcl
	$(call run_views,layout,slow,func)

# The hand-off: views, GDS and the hold-fix report in one folder. The report
# is made afresh each time, so an area over budget stops the hand-off.
$(VIEWS_DIR)/$(TOP).gds: $(FINAL).gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(TOP)_hold_fix.rpt: report-hold-fix
	cp $(REPORT_DIR)/hold_fix.rpt $@

# Own checks: clock trees on the tree database and the final layout, clock
# slew after the tree stage and on the final layout, utilization and SLVT
# share, electrical room and the hold-fix report, each also run on a bad case
# from tests/cases that it must reject. The tree database is timed on its
# global routes, since the placement estimate gives every clock net the
# resistance of M5 and so overstates the wide M6 and M7 trunk and the macro
# clock feeds (82 ps at the tail tables' pins on the placement estimate of
# the tree stage, 58.5 ps on the global routes). The clock slew after the
# tree stage is read there too, before detailed routing.
TREE_DB = $(STAGE_DIR)/6_1_groute.odb
.PHONY: signoff-scripts check-clock-tree-cts check-clock-tree check-clock-slew-cts check-clock-slew check-utilization \
  check-electrical-room report-hold-fix test-report-hold-fix test-check-clock-slew-cts test-check-electrical-room \
  test-signoff-scripts
signoff-scripts: check-clock-tree-cts check-clock-tree check-clock-slew-cts check-clock-slew check-utilization \
  check-electrical-room report-hold-fix test-report-hold-fix test-check-clock-slew-cts test-check-electrical-room \
  test-signoff-scripts

check-clock-tree-cts: $(TREE_DB)
	$(call run_own_check,scripts/check_clock_tree.tcl,$(TREE_DB),check_clock_tree_cts)

check-clock-tree: $(FINAL).def
	$(call run_own_check,scripts/check_clock_tree.tcl,$(FINAL).odb,check_clock_tree_final)

check-clock-slew-cts: $(TREE_DB)
	$(call run_own_check,scripts/check_clock_slew.tcl,$(TREE_DB),check_clock_slew_cts)

check-clock-slew: $(FINAL).def
	$(call run_own_check,scripts/check_clock_slew.tcl,$(FINAL).odb,check_clock_slew)

# The tree-stage test moves one gate buffer in a copy of the database away
# from its driver and routes it again globally. That buffer's input must
# fail, and no pin off the gate net that it hangs on, so a tree that fails
# elsewhere fails the test too. The longer gate net slows the gate's edge at
# every pin it drives, so the other pins of that net may fail with it.
SLEW_BAD_DIR = $(STAGE_DIR)/clock_slew_bad
SLEW_BAD_CASE := tests/cases/clock_slew_cts_bad.env
test-check-clock-slew-cts: $(TREE_DB) tests/cases/move_gate_buffer.tcl $(SLEW_BAD_CASE)
	@mkdir -p $(SLEW_BAD_DIR)
	env $$(grep -v '^#' $(SLEW_BAD_CASE)) BAD_DATABASE=$(SLEW_BAD_DIR)/6_1_groute.odb MOVED_PIN_FILE=$(SLEW_BAD_DIR)/moved_pin.txt \
	  NET_PINS_FILE=$(SLEW_BAD_DIR)/net_pins.txt $(call run_check,tests/cases/move_gate_buffer.tcl,$(TREE_DB),move_gate_buffer)
	$(call expect_own_failure,scripts/check_clock_slew.tcl,$(SLEW_BAD_DIR)/6_1_groute.odb,test_check_clock_slew_cts,$(SLEW_BAD_CASE))
	! grep -q 'more pins over' $(LOG_DIR)/test_check_clock_slew_cts.log
	sed -n 's/^FAIL .* at //p' $(LOG_DIR)/test_check_clock_slew_cts.log | sort -u > $(SLEW_BAD_DIR)/failed_pins.txt
	grep -qxF -f $(SLEW_BAD_DIR)/moved_pin.txt $(SLEW_BAD_DIR)/failed_pins.txt
	! grep -vxF -f $(SLEW_BAD_DIR)/net_pins.txt $(SLEW_BAD_DIR)/failed_pins.txt

check-utilization: $(FINAL).def
	$(call run_own_check,scripts/check_utilization.tcl,$(FINAL).odb,check_utilization)

# Room under the slew and capacitance limits at SS, in percent of each limit.
# The mode ports are freed, since the sign-off timer reads their full slew.
ROOM_LIMIT := 10
check-electrical-room: $(FINAL).def
	$(call run_own_check,scripts/check_electrical_room.tcl,$(FINAL).odb,check_electrical_room,ROOM_LIMIT=$(ROOM_LIMIT))

test-check-electrical-room: $(FINAL).def
	$(call expect_own_failure,scripts/check_electrical_room.tcl,$(FINAL).odb,test_check_electrical_room,\
	  tests/cases/electrical_room_bad.env,ROOM_LIMIT=$(ROOM_LIMIT))

# The hold-fix report takes a session for each corner. The fast one charges
# every cell to what it serves and lists them for the slow one, which writes
# the table.
HOLD_FIX_LIST = $(REPORT_DIR)/hold_fix_fast.cells
HOLD_FIX_INPUTS := scripts/report_hold_fix.tcl $(FLOW_DIR)/read_corner.tcl $(FLOW_DIR)/read_scenes.tcl $(FLOW_DIR)/parasitics.tcl \
  $(SDC_FUNC) $(SDC_SHARED) $(SDC_SHIFT)
$(HOLD_FIX_LIST): $(FINAL).def $(HOLD_FIX_INPUTS)
	$(call run_own_check,scripts/report_hold_fix.tcl,$(FINAL).odb,hold_fix_fast,CHECK_CORNER=fast HOLD_FIX_LIST=$@)

report-hold-fix: $(HOLD_FIX_LIST)
	$(call run_own_check,scripts/report_hold_fix.tcl,$(FINAL).odb,hold_fix,CHECK_CORNER=slow HOLD_FIX_LIST=$(HOLD_FIX_LIST))

test-report-hold-fix: $(HOLD_FIX_LIST)
	$(call expect_own_failure,scripts/report_hold_fix.tcl,$(FINAL).odb,test_hold_fix,tests/cases/hold_fix_bad.env,CHECK_CORNER=slow HOLD_FIX_LIST=$(HOLD_FIX_LIST))

test-signoff-scripts: $(TREE_DB) $(FINAL).def
	$(call expect_own_failure,scripts/check_clock_tree.tcl,$(TREE_DB),test_check_clock_tree,tests/cases/clock_tree_bad.env)
	$(call expect_own_failure,scripts/check_clock_slew.tcl,$(FINAL).odb,test_check_clock_slew,tests/cases/clock_slew_bad.env)
	$(call expect_own_failure,scripts/check_utilization.tcl,$(FINAL).odb,test_check_utilization,tests/cases/utilization_bad.env)

# Worst setup paths of the final layout at SS under each grade's functional
# constraints, a report for the run records and not a check
.PHONY: report-grade-timing
report-grade-timing: $(FINAL).def scripts/report_grade_timing.tcl $(FLOW_DIR)/path_classes.tcl $(SDC_FUNC) $(SDC_FUNC_1125) $(SDC_SHARED)
	$(call run_own_check,scripts/report_grade_timing.tcl,$(FINAL).odb,grade_timing_1250,SDC_FUNC=$(SDC_FUNC) GRADE_PERIOD=800)
	$(call run_own_check,scripts/report_grade_timing.tcl,$(FINAL).odb,grade_timing_1125,SDC_FUNC=$(SDC_FUNC_1125) GRADE_PERIOD=889)

# The same tables on the tree database, with propagated clocks on the global
# routes, where the spare fit is first judged
.PHONY: report-grade-timing-tree
report-grade-timing-tree: $(TREE_DB) scripts/report_grade_timing.tcl $(FLOW_DIR)/path_classes.tcl $(SDC_FUNC) $(SDC_FUNC_1125) $(SDC_SHARED)
	$(call run_own_check,scripts/report_grade_timing.tcl,$(TREE_DB),grade_timing_tree_1250,SDC_FUNC=$(SDC_FUNC) GRADE_PERIOD=800)
	$(call run_own_check,scripts/report_grade_timing.tcl,$(TREE_DB),grade_timing_tree_1125,SDC_FUNC=$(SDC_FUNC_1125) GRADE_PERIOD=889)

# The same enables in a finished sign-off run, setup at SS and hold at FF in
# both modes; the test drops the enables from one of its tables
GATE_RUN ?= $(BUILD)/signoff/$(TOP)_1250
GATE_BAD_RUN = $(BUILD)/gate_slack_bad

.PHONY: report-gate-slack test-report-gate-slack
report-gate-slack: scripts/report_gate_slack.py
	$(PYTHON) scripts/report_gate_slack.py $(GATE_RUN) $(REPORT_DIR)/gate_slack_$(notdir $(GATE_RUN)).rpt

test-report-gate-slack: scripts/report_gate_slack.py
	@rm -rf $(GATE_BAD_RUN) && mkdir -p $(GATE_BAD_RUN)
	cp -r $(GATE_RUN)/timing $(GATE_BAD_RUN)/
	grep -v 'u_icg/ENA' $(GATE_RUN)/timing/func/FF/sta.tsv > $(GATE_BAD_RUN)/timing/func/FF/sta.tsv
	! $(PYTHON) scripts/report_gate_slack.py $(GATE_BAD_RUN) $(GATE_BAD_RUN)/gate_slack.rpt > $(GATE_BAD_RUN)/test.log 2>&1
	grep -m 1 'func hold FF lacks' $(GATE_BAD_RUN)/test.log

# Spare cells: the final layout's against the floorplan's, master, place
# and orientation; the test changes one master in a copy of the final list
SPARE_DIR = $(STAGE_DIR)/spares

.PHONY: check-spares test-check-spares
$(SPARE_DIR)/%.txt: $(STAGE_DIR)/2_floorplan.odb $(FINAL).odb scripts/list_spares.tcl
	@mkdir -p $(@D)
	SPARE_LIST=$@ $(call run_check,scripts/list_spares.tcl,$(if $(filter floorplan,$*),$(STAGE_DIR)/2_floorplan.odb,$(FINAL).odb),list_spares_$*)

check-spares: $(SPARE_DIR)/floorplan.txt $(SPARE_DIR)/final.txt scripts/compare_spares.py
	$(PYTHON) scripts/compare_spares.py $(SPARE_DIR)/floorplan.txt $(SPARE_DIR)/final.txt

test-check-spares: $(SPARE_DIR)/floorplan.txt $(SPARE_DIR)/final.txt scripts/compare_spares.py
	sed '0,/ NAND2x1_ASAP7_75t_L / s// NAND2x2_ASAP7_75t_L /' $(SPARE_DIR)/final.txt > $(SPARE_DIR)/resized.txt
	! $(PYTHON) scripts/compare_spares.py $(SPARE_DIR)/floorplan.txt $(SPARE_DIR)/resized.txt > $(SPARE_DIR)/test.log 2>&1
	grep -m 1 '^FAIL spare_.* was NAND2x1_ASAP7_75t_L .*, is NAND2x2_ASAP7_75t_L ' $(SPARE_DIR)/test.log

# Setup of every clock gate's enable at 0.800 ns, after the tree stage and
# on the final layout: a report, not a check
.PHONY: report-gate-enables
report-gate-enables: $(FINAL).def $(STAGE_DIR)/4_cts.odb scripts/report_gate_enables.tcl $(SDC_FUNC) $(SDC_SHARED)
	$(call run_own_check,scripts/report_gate_enables.tcl,$(STAGE_DIR)/4_cts.odb,gate_enables_tree,SDC_FUNC=$(SDC_FUNC) GRADE_PERIOD=800)
	$(call run_own_check,scripts/report_gate_enables.tcl,$(FINAL).odb,gate_enables_final,SDC_FUNC=$(SDC_FUNC) GRADE_PERIOD=800)

# Read-back of the hand-off views: the flat block at each corner under the
# constraints and under the SDC view, then the Liberty view as a macro in an
# empty top, held to the flat block's port slacks. A view that reads more
# slack than the flat block hides a miss from the top, so it may do so by at
# most 5 ps, which keeps 3 ps of the 8 ps hold uncertainty. One that reads
# less only costs the top margin, and 20 ps stays under the 27 ps setup
# uncertainty of clk_core. The SDC view may move a slack by 2 ps, since the
# flat reading of the constraints picks its reference register afresh in a
# timer whose arrivals differ from the router's by about a picosecond. The
# test reads a hand-off whose SS Liberty view is the FF one.
VIEW_OPTIMISM := 5
VIEW_PESSIMISM := 20
VIEW_SDC_TOLERANCE := 2
VIEW_RESULTS = $(foreach corner,$(CORNERS),$(addprefix $(REPORT_DIR)/check_views_$(corner),.constraints .flat))
BAD_VIEWS_DIR = $(STAGE_DIR)/views_bad
view_session = VIEWS_DIR=$(3) CHECK_CORNER=$(1) VIEW_SESSION=$(2) CHECK_NAME=$(4) REPORT_DIR=$(REPORT_DIR) \
  FINAL_DEF=$(FINAL).def VIEW_OPTIMISM=$(VIEW_OPTIMISM) VIEW_PESSIMISM=$(VIEW_PESSIMISM) VIEW_SDC_TOLERANCE=$(VIEW_SDC_TOLERANCE) \
  openroad -no_splash -exit scripts/check_views.tcl > $(LOG_DIR)/$(4).log 2>&1
view_failure = { grep -E '^FAIL|Error' $(LOG_DIR)/$(1).log; exit 1; }

$(REPORT_DIR)/check_views_%.constraints: $(VIEW_FILES) scripts/check_views.tcl $(SDC_FUNC) $(SDC_SHARED)
	$(call view_session,$(call corner_name,$*),constraints,$(VIEWS_DIR),check_views_$*_constraints) \
	  || $(call view_failure,check_views_$*_constraints)

$(REPORT_DIR)/check_views_%.flat: $(VIEW_FILES) scripts/check_views.tcl
	$(call view_session,$(call corner_name,$*),flat,$(VIEWS_DIR),check_views_$*_flat) \
	  || $(call view_failure,check_views_$*_flat)

.PHONY: check-views test-check-views
check-views: handoff $(VIEW_RESULTS)
	$(call view_session,slow,model,$(VIEWS_DIR),check_views_SS) || $(call view_failure,check_views_SS)
	@grep -E '^check_views: ' $(LOG_DIR)/check_views_SS.log
	$(call view_session,fast,model,$(VIEWS_DIR),check_views_FF) || $(call view_failure,check_views_FF)
	@grep -E '^check_views: ' $(LOG_DIR)/check_views_FF.log

test-check-views: handoff $(VIEW_RESULTS) tests/cases/views_bad.sh
	tests/cases/views_bad.sh $(VIEWS_DIR) $(BAD_VIEWS_DIR)
	! $(call view_session,slow,model,$(BAD_VIEWS_DIR),test_check_views_SS)
	grep -m 5 '^FAIL' $(LOG_DIR)/test_check_views_SS.log

.PHONY: cts route eco final views layout handoff
cts: $(STAGE_DIR)/5_repair.odb

route: $(STAGE_DIR)/6_3_fill.odb

eco: $(STAGE_DIR)/7_eco.odb


final: $(FINAL).def $(FINAL).gds $(FINAL).png

views: $(VIEW_FILES)

handoff: views $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP)_hold_fix.rpt

layout: final views

.PHONY: synth floorplan place cts-trial ci-flow ci-equiv image

synth: $(NETLIST)

floorplan: $(STAGE_DIR)/2_floorplan.odb

place: $(STAGE_DIR)/3_3_detail.odb

cts-trial: $(STAGE_DIR)/4_cts_trial.odb

# CI: synthesis through global placement, then the stage checks
ci-flow: $(STAGE_DIR)/3_1_global.odb
	MODE_SDC=$(SDC_FUNC) $(call run_check,scripts/check_stage.tcl,$<,check_func)
	MODE_SDC=$(SDC_FUNC_1125) $(call run_check,scripts/check_stage.tcl,$<,check_func_1125)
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

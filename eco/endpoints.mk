# Endpoints of clk_core and clk_fab, ECO layout against the base layout

ENDPOINT_DIR := $(ECO_DIR)/endpoints
ECO_FINAL_DEF ?= $(ECO_FINAL).def
ECO_ENDPOINT_TOLERANCE ?= 1


# Readings
# Setup at SS and hold at FF, under each grade's functional constraints
ENDPOINT_THREADS ?= 4
ENDPOINT_READINGS := SS_1125 SS_1250 FF_1125 FF_1250
endpoint_sdc_1125 = $(SDC_FUNC_1125)
endpoint_sdc_1250 = $(SDC_FUNC)
endpoint_period_1125 := 889
endpoint_period_1250 := 800
endpoint_settings = CHECK_CORNER=$(call corner_name,$(1)) SDC_FUNC=$(endpoint_sdc_$(2)) GRADE_PERIOD=$(endpoint_period_$(2))
endpoint_tables = $(foreach reading,$(ENDPOINT_READINGS),$(ENDPOINT_DIR)/$(1)_$(reading).tbl)
ENDPOINT_INPUTS = scripts/check_eco_endpoints.tcl scripts/read_def_corner.tcl $(SDC_FUNC) $(SDC_FUNC_1125) $(SDC_SHARED)

# Layouts
# A layout's stamp holds its path and the hash of its content, and is
# rewritten only when either changes, so that a layout named afresh on the
# command line is read again even when its file is older than the tables.
define endpoint_layout
$(ENDPOINT_DIR)/$(1).sum: $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(2)'; sha256sum < '$(2)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call endpoint_layout,base,$(ECO_BASE_DEF)))
$(eval $(call endpoint_layout,final,$(ECO_FINAL_DEF)))
$(eval $(call endpoint_layout,bad,$(ECO_BAD_DEF)))

# One session a layout, corner and grade
# $(1) layout, $(2) corner, $(3) grade, $(4) DEF
define endpoint_table
$(ENDPOINT_DIR)/$(1)_$(2)_$(3).tbl: $(ENDPOINT_DIR)/$(1).sum $$(ENDPOINT_INPUTS)
	$$(call run_own_check,scripts/check_eco_endpoints.tcl,$(4),$(1)_$(2)_$(3),$$(call endpoint_settings,$(2),$(3)))
endef
endpoint_corner = $(firstword $(subst _, ,$(1)))
endpoint_grade = $(lastword $(subst _, ,$(1)))
$(foreach reading,$(ENDPOINT_READINGS),\
  $(eval $(call endpoint_table,base,$(call endpoint_corner,$(reading)),$(call endpoint_grade,$(reading)),$(ECO_BASE_DEF)))\
  $(eval $(call endpoint_table,final,$(call endpoint_corner,$(reading)),$(call endpoint_grade,$(reading)),$(ECO_FINAL_DEF)))\
  $(eval $(call endpoint_table,bad,$(call endpoint_corner,$(reading)),$(call endpoint_grade,$(reading)),$(ECO_BAD_DEF))))

# The sessions keep their logs and tables beside one another. The settings
# are private, so a base layout that has to be built first gets the flow's.
ENDPOINT_TABLES := $(foreach layout,base final bad,$(call endpoint_tables,$(layout)))
$(ENDPOINT_TABLES): private LOG_DIR = $(ENDPOINT_DIR)
$(ENDPOINT_TABLES): private REPORT_DIR = $(ENDPOINT_DIR)
$(ENDPOINT_TABLES): private THREADS = $(ENDPOINT_THREADS)

# Comparison
# $(1) base layout, $(2) compared layout
compare_endpoints = ECO_ENDPOINT_TOLERANCE=$(ECO_ENDPOINT_TOLERANCE) \
  $(PYTHON) scripts/compare_eco_endpoints.py $(ENDPOINT_DIR)/$(1) $(ENDPOINT_DIR)/$(2)

.PHONY: check-eco-endpoints test-check-eco-endpoints

check-eco-endpoints: $(call endpoint_tables,base) $(call endpoint_tables,final) scripts/compare_eco_endpoints.py
	$(call compare_endpoints,base,final) > $(ENDPOINT_DIR)/check_eco_endpoints.log 2>&1 \
	  || { grep -m 40 '^FAIL' $(ENDPOINT_DIR)/check_eco_endpoints.log; tail -1 $(ENDPOINT_DIR)/check_eco_endpoints.log; exit 1; }
	@tail -1 $(ENDPOINT_DIR)/check_eco_endpoints.log

# The bad case must fail on endpoints that moved, not on a table it could
# not read
test-check-eco-endpoints: $(call endpoint_tables,base) $(call endpoint_tables,bad) scripts/compare_eco_endpoints.py
	! $(call compare_endpoints,base,bad) > $(ENDPOINT_DIR)/test_check_eco_endpoints.log 2>&1
	grep -m 5 '^FAIL .* moved ' $(ENDPOINT_DIR)/test_check_eco_endpoints.log
	@tail -1 $(ENDPOINT_DIR)/test_check_eco_endpoints.log

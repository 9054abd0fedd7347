# Setup and hold repair behind the tree, both modes at both corners

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read_scenes.tcl

estimate_parasitics -placement
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

global_connect
write_db $::env(STAGE_OUTPUT)

estimate_parasitics -placement
set report $::env(REPORT_DIR)/cts_repair
source $::env(FLOW_DIR)/report_scenes.tcl

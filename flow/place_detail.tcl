# Detailed placement, the placed DEF and timing at the slow corner

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read.tcl

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DIR)/3_placed.def

# Timing with ideal clocks, scan flops and clock gates in
estimate_parasitics -placement
set report $::env(REPORT_DIR)/place
source $::env(FLOW_DIR)/report_timing.tcl

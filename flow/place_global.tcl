# Global placement: a first pass for the chain order, then timing-driven

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read.tcl

global_placement -density $::env(PLACE_DENSITY) -skip_io

source $::env(FLOW_DIR)/scan_stitch.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

write_db $::env(STAGE_OUTPUT)

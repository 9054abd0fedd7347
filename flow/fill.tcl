# Filler cells in every gap of the rows, then the layout is written out

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(STAGE_OUTPUT)

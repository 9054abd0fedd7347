# Electrical repair after global placement

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read.tcl

estimate_parasitics -placement

# scan_en fans out to every flop but is constant in the functional mode, so
# repair would pass it over. Its case analysis is lifted for the repair, which
# then builds the buffer tree that shift needs.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H

global_connect
write_db $::env(STAGE_OUTPUT)

# Global placement: a first pass for the chain order, then timing-driven

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read.tcl

global_placement -density $::env(PLACE_DENSITY) -skip_io

source $::env(FLOW_DIR)/scan_stitch.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

global_connect
write_db $::env(STAGE_OUTPUT)

# Netlist for the equivalence check, without the taps, which have no logic
write_verilog -remove_cells [list $::env(TAP_CELL)] [file rootname $::env(STAGE_OUTPUT)].v

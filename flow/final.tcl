# Final database, DEF and netlist of the layout

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read.tcl

set final $::env(FINAL_DIR)/$::env(TOP)
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) ${final}_pg.v

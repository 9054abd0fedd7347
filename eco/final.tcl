# Database and netlists of the ECO layout, from its DEF

source [file dirname [info script]]/read_layout.tcl

set final $::env(ECO_FINAL)
write_db $final.odb
write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $final.v
write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) ${final}_pg.v

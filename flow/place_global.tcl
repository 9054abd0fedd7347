# Global placement: a first pass for the chain order, then timing-driven

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read.tcl

global_placement -density $::env(PLACE_DENSITY) -skip_io

source $::env(FLOW_DIR)/scan_stitch.tcl

global_placement -timing_driven -density $::env(PLACE_DENSITY)

# The combine region has done its work once the cells stand. Legalization
# and every later stage treat a region as a fence for the cells outside its
# group, and the repair, tree and hold buffers that join no group would be
# pushed out of it, so it is taken off here.
set region [[ord::get_db_block] findRegion combine_region]
if {$region eq "NULL"} {
  error "place_global: no combine region in the floorplan"
}
foreach group [$region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region

global_connect
write_db $::env(STAGE_OUTPUT)

# Netlist for the equivalence check, without the taps, which have no logic
write_verilog -remove_cells [list $::env(TAP_CELL)] [file rootname $::env(STAGE_OUTPUT)].v

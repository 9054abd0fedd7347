# The sized layout with one cell of each kind named in SIZE_BAD_KINDS made
# narrower, for the size check's own test

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read_scenes.tcl
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/kept_cells.tcl

# The first cell of the kind, by name, with a narrower cell of its function
# and threshold voltage, whether the flow may use that cell or not
set block [ord::get_db_block]
set db [ord::get_db]
set kept [kept_cells]
foreach kind [split $::env(SIZE_BAD_KINDS) ,] {
  set done 0
  foreach name [lsort [dict keys $kept]] {
    if {[dict get $kept $name] ne $kind} continue
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set vt [lindex [split [$master getName] _] end]
    foreach cell [sta::find_equiv_cells [lindex [get_lib_cells */[$master getName]] 0]] {
      set other [$db findMaster [get_name $cell]]
      if {$other eq "NULL" || [lindex [split [get_name $cell] _] end] ne $vt || [$other getWidth] >= [$master getWidth]} continue
      $inst setDoNotTouch 0
      replace_cell [sta::db_inst_to_sta $inst] [get_name $cell]
      puts "size_bad: $kind cell $name from [$master getName] to [get_name $cell]"
      set done 1
      break
    }
    if {$done} break
  }
  if {!$done} {
    error "size_bad: no $kind cell with a narrower cell"
  }
}
write_db $::env(SIZE_BAD_DB)
puts "size_bad: [file tail $::env(SIZE_BAD_DB)] written"

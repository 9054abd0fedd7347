# Hand-off views of the final layout, one corner and mode a session
#
# With several corners loaded, a timing model takes the slow clock-to-output
# into the fast view, which hides hold at the top, so every Liberty view is
# written in a session of its own. Its SDC drops set_driving_cell, since the
# model would count the port's driver into every arc. The SDC views keep it.

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set kind $::env(VIEW_KIND)
set views $::env(VIEWS_DIR)
set top $::env(TOP)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set libs [concat $::env(CELL_LIBS) $::env(CLOCK_LIBS)]
if {$corner eq "fast"} {
  set libs [string map {_SS_ _FF_} $libs]
}
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints, without port drivers for a timing model
set sdc [expr {$mode eq "func" ? $::env(SDC_FUNC) : $::env(SDC_SHIFT)}]
if {$kind eq "liberty"} {
  set source [open $sdc]
  set text [read $source]
  close $source
  set sdc $views/$mode.$corner.undriven.sdc
  set plain [open $sdc w]
  foreach line [split $text \n] {
    if {![string match *set_driving_cell* $line]} {
      puts $plain $line
    }
  }
  close $plain
}
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $sdc

switch $kind {
  liberty {
    file delete $sdc
    write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib
  }
  constraints {
    write_sdc $views/${top}_$mode.sdc
  }
  layout {
    write_abstract_lef $views/$top.lef
    write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $views/$top.v
    write_spef $views/$top.spef
  }
}

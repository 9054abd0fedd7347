# Kit views at one corner and a layout from its DEF ($layout, $corner)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set corner_libs [concat $::env(CELL_LIBS) $::env(CLOCK_LIBS)]
if {$corner eq "fast"} {
  set corner_libs [string map {_SS_ _FF_} $corner_libs]
}
foreach lib [concat $corner_libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}

read_def $layout
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Kit views at the slow and fast corners, both modes, and a stage database

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# The own checks may name one corner
if {![info exists scene_corners]} {
  set scene_corners {slow fast}
}

# The macros have a single view, which serves both corners
set corner_libs(slow) [concat $::env(CELL_LIBS) $::env(CLOCK_LIBS)]
set corner_libs(fast) [string map {_SS_ _FF_} $corner_libs(slow)]
foreach corner $scene_corners {
  foreach lib $corner_libs($corner) {
    read_liberty $lib
  }
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_db $stage_input

set_mode func
set_mode scan_shift
foreach {prefix mode} {func func shift scan_shift} {
  foreach corner $scene_corners {
    define_scene ${prefix}_$corner -mode $mode -liberty [concat $corner_libs($corner) $::env(MACRO_LIBS)]
  }
}

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use *_ASAP7_75t_SL

# Port budgets count from the mean arrival of the built tree, so each SDC is
# read once to time the tree and again to place the budgets on it.
proc read_modes {} {
  read_sdc -mode func $::env(SDC_FUNC)
  read_sdc -mode scan_shift $::env(SDC_SHIFT)
  foreach mode {func scan_shift} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}
set ::clock_tree_built 0
read_modes

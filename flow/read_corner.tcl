# Kit views at one corner, both modes, and a stage database with its parasitics

set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
  error "read_corner: CHECK_CORNER must be slow or fast, not '$corner'"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# The macros have a single view, which serves both corners
set corner_libs [concat $::env(CELL_LIBS) $::env(CLOCK_LIBS)]
if {$corner eq "fast"} {
  set corner_libs [string map {_SS_ _FF_} $corner_libs]
}
set corner_libs [concat $corner_libs $::env(MACRO_LIBS)]
foreach lib $corner_libs {
  read_liberty $lib
}

read_db $stage_input

set_mode func
set_mode scan_shift
define_scene func_$corner -mode func -liberty $corner_libs
define_scene shift_$corner -mode scan_shift -liberty $corner_libs

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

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

if {[design_is_routed]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set wires extracted
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set wires "placement estimate"
} else {
  set wires "global route estimate"
}

# Port budgets count from the mean arrival of the built tree, so the SDCs are
# read again once the tree is timed
set ::clock_tree_built 1
read_modes

# Kit views at one corner, both modes, and a stage database with its parasitics

set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
  error "read_corner: CHECK_CORNER must be slow or fast, not '$corner'"
}
set scene_corners [list $corner]
source $::env(FLOW_DIR)/read_scenes.tcl

source $::env(FLOW_DIR)/parasitics.tcl
set wires [read_parasitics]

# Port budgets count from the mean arrival of the built tree, so the SDCs are
# read again once the tree is timed
set ::clock_tree_built 1
read_modes

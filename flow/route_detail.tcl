# Detailed route and the router's own rule check

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read_scenes.tcl
set ::clock_tree_built 1
read_modes

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# The LEF of the kit has no antenna rules, so this check has nothing to find
# and no diodes are added. It stays to catch a kit that has them.
check_antennas

global_connect
write_db $::env(STAGE_OUTPUT)

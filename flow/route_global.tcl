# Global route, repair on routed wires, and the congestion map

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read_scenes.tcl
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/clock_nets.tcl
keep_clock_network

# The trunk and the upper levels of the trees reach no register, so they
# take M6 and M7 with the trunk's double width and spacing.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

global_route -congestion_report_file $::env(REPORT_DIR)/congestion.rpt -verbose
estimate_parasitics -global_routing
set report $::env(REPORT_DIR)/route_global_before
source $::env(FLOW_DIR)/report_scenes.tcl

# Repair on the routed estimate
global_route -start_incremental
repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
# The AXI input budgets count from the mean clk_fab arrival, which the
# FIFO queue's gated flops set later than on release 1.4, so setup repair
# times clk_fab with a larger uncertainty and the constraints are read again
# after it
set_mode func
set_clock_uncertainty -setup $::env(CLK_FAB_REPAIR_UNCERTAINTY) [get_clocks clk_fab]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
read_modes
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/congestion_repair.rpt

check_antennas
global_connect
write_db $::env(STAGE_OUTPUT)
write_guides $::env(STAGE_DIR)/route.guide

estimate_parasitics -global_routing
set report $::env(REPORT_DIR)/route_global
source $::env(FLOW_DIR)/report_scenes.tcl

# Detailed routing starts only from a route without overflow, which
# global_route enforces, and with setup nearly met in every scene
foreach scene [lmap item [get_scenes] {get_name $item}] {
  set worst [lindex [find_timing_paths -path_delay max -scenes $scene -group_path_count 1] 0]
  if {[get_property $worst slack] < -$::env(ROUTE_SLACK_LIMIT)} {
    error "route_global: setup misses by [get_property $worst slack] ps in $scene, too far to route in detail"
  }
}

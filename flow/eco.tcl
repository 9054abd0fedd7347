# ECO on the routed layout: last setup, hold and slew repairs, then an
# incremental route of what changed

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read_scenes.tcl
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/clock_nets.tcl
keep_clock_network
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Parasitics
# The router's extraction covers every net. Where the sign-off run's own
# files are given, one a corner, they replace it on the nets that they hold.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef_dir $::env(ECO_PARASITICS)
if {$spef_dir ne "" && [file exists $spef_dir/SS.spef] && [file exists $spef_dir/FF.spef]} {
  foreach {scene corner} {func_slow SS shift_slow SS func_fast FF shift_fast FF} {
    read_spef -corner $scene $spef_dir/$corner.spef
  }
  puts "eco: parasitics from $spef_dir"
}
set report $::env(REPORT_DIR)/eco_before
source $::env(FLOW_DIR)/report_scenes.tcl

# Repairs
# Cells that stand now are locked, so that legalization moves only the new
# and resized ones.
remove_fillers
set block [ord::get_db_block]
set standing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend standing $inst
  }
}
global_route -start_incremental

# Clock drivers go first, so that the later repairs see the clocks they leave
foreach inst [size_clock_drivers $::env(CLOCK_BUFFERS) $::env(ELECTRICAL_MARGIN) 3] {
  set standing [lsearch -all -inline -not -exact $standing $inst]
}

repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
repair_mode_nets {func scan_shift} -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
# The AXI input budgets count from the mean clk_fab arrival, which the
# FIFO queue's gated flops set later than on release 1.4, so setup repair
# times clk_fab with a larger uncertainty and the constraints are read again
# after it
set_mode func
set_clock_uncertainty -setup $::env(CLK_FAB_REPAIR_UNCERTAINTY) [get_clocks clk_fab]
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap
read_modes
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

# Hold repair can leave a few ends in every round, and on short paths from
# the scan inputs the sign-off run has read up to 25 ps less hold slack than
# this timer. Each end that either one finds under ECO_HOLD_TARGET gets a
# delay cell ahead of its pin, where its setup slack has ECO_DELAY_ROOM for
# the cell. The sign-off run's ends come from its hold reports beside the
# parasitics.
proc setup_room {pin} {
  set worst 1e6
  foreach scene {func_slow shift_slow} {
    foreach path [find_timing_paths -path_delay max -scenes $scene -through $pin -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}
set ends {}
foreach scene {func_fast shift_fast func_slow shift_slow} {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 400 -endpoint_path_count 1 \
      -slack_max $::env(ECO_HOLD_TARGET)] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [dict exists $ends [get_full_name $pin]]} continue
    if {[get_property $path slack] >= 0 && [setup_room $pin] < $::env(ECO_DELAY_ROOM)} continue
    dict set ends [get_full_name $pin] 1
  }
}
if {$spef_dir ne ""} {
  foreach report_file [glob -nocomplain [file dirname $spef_dir]/timing/*/*/hold.rpt] {
    set channel [open $report_file]
    set last ""
    set end ""
    foreach line [split [read $channel] \n] {
      if {[string match Startpoint:* $line]} {
        set end ""
      } elseif {[regexp {^[-0-9.\s]+[v^]\s+(\S+/\S+)\s+\(} $line -> pin]} {
        set last $pin
      } elseif {[string match "*data arrival time" $line] && $end eq ""} {
        set end $last
      } elseif {[string match *VIOLATED* $line] && $end ne ""} {
        dict set ends $end 1
      }
    }
    close $channel
  }
}
set delay_cell [get_lib_cells */$::env(ECO_DELAY_CELL)]
unset_dont_use $::env(ECO_DELAY_CELL)
foreach name [dict keys $ends] {
  insert_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $name]] -buffer_cell $delay_cell -buffer_name eco_hold -net_name eco_hold_net
}
puts "eco: [dict size $ends] delay cells ahead of hold ends: [dict keys $ends]"

foreach inst $standing {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $standing {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_route -end_incremental

detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(STAGE_OUTPUT)

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set report $::env(REPORT_DIR)/eco
source $::env(FLOW_DIR)/report_scenes.tcl

# Detailed placement, the placed DEF and timing at the slow corner

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read.tcl

# Spare fit
# A metal-only change at an end puts a spare gate between the end's last
# gate and its flop. Release 2.0's tightest SRAM read end, the parity event
# flop, stood 29 um from its last gate and 16.5 um from the nearest cluster,
# so the detour cost more than its slack at 0.800 ns. Every end of the
# classes in SPARE_FIT_CLASSES under SPARE_FIT_SLACK moves beside the
# cluster nearest its last gate, so that gate, cluster and flop stand within
# a few microns, and legalization below finds the flop its site. The trial
# table of run 021 put a spare's cost at about 1.3 ps for every micron of
# detour (SPARE_DETOUR_COST), twice the flop's distance to the gate. A move
# stands only where the worst path through the flop, in or out, loses less
# than the detour that the move saves and still meets timing, since a flop
# far from its last gate or its loads can pay more in its own paths.
estimate_parasitics -placement
source $::env(FLOW_DIR)/path_classes.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_gates [spare_nand_gates]

proc worst_through {flop} {
  set name [string map {[ \\[ ] \\]} [$flop getName]]
  set worst 1e9
  foreach paths [list [find_timing_paths -path_delay max -to [get_cells $name] -group_path_count 1] \
      [find_timing_paths -path_delay max -from [get_cells $name] -group_path_count 1]] {
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

set candidates {}
foreach path [find_timing_paths -path_delay max -path_group clk_core -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $::env(SPARE_FIT_SLACK)] {
  set class [path_class $path_classes [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$class ni $::env(SPARE_FIT_CLASSES)} continue
  # A path to an output port has no flop to move
  set end [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$end eq "NULL"} continue
  if {![[[$end getInst] getMaster] isSequential]} continue
  lappend candidates [list $class $end]
}
set moved 0
set kept 0
foreach candidate $candidates {
  lassign $candidate class end
  set flop [$end getInst]
  foreach iterm [[$end getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  lassign [nearest_spare_gate $spare_gates {*}[$gate getLocation]] nearest nearest_distance
  set before [worst_through $flop]
  lassign [$flop getLocation] old_x old_y
  set saved [expr {2.0 * ([lindex [nearest_spare_gate $spare_gates $old_x $old_y] 1] \
    - [lindex [nearest_spare_gate $spare_gates {*}[$nearest getLocation]] 1]) / $dbu}]
  lassign [$nearest getLocation] x y
  $flop setLocation $x [expr {$y - [[$flop getMaster] getHeight]}]
  estimate_parasitics -placement
  set after [worst_through $flop]
  if {$after < 0 || $before - $after > $::env(SPARE_DETOUR_COST) * $saved} {
    $flop setLocation $old_x $old_y
    estimate_parasitics -placement
    incr kept
    continue
  }
  puts [format "place_detail: %s end %s (%.1f to %.1f ps) from %.1f um to beside %s, %.1f um from its last gate" $class [$flop getName] \
    $before $after [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
  incr moved
}
puts "place_detail: $kept ends kept where they stood"
puts "place_detail: $moved ends moved beside a spare cluster"

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
write_db $::env(STAGE_OUTPUT)
write_def $::env(STAGE_DIR)/3_placed.def

# Timing with ideal clocks, scan flops and clock gates in
estimate_parasitics -placement
set report $::env(REPORT_DIR)/place
source $::env(FLOW_DIR)/report_timing.tcl

# Detailed placement, the placed DEF and timing at the slow corner

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read.tcl

# Spare fit
# A metal-only change at an SRAM read end puts a spare gate between the end's
# last gate and its flop. Release 2.0's tightest end, the parity event flop,
# stood 29 um from its last gate and 16.5 um from the nearest cluster, so the
# detour cost more than its slack at 0.800 ns. Every SRAM read end under
# SPARE_FIT_SLACK moves beside the cluster nearest its last gate, so that
# gate, cluster and flop stand within a few microns, and legalization below
# finds the flop its site.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set spare_gates {}
foreach inst [$block getInsts] {
  if {[string match spare_*_nand_1 [$inst getName]]} {
    lappend spare_gates $inst
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [sta::db_inst_to_sta $inst]
  }
}
set moved 0
foreach path [find_timing_paths -path_delay max -from $macros -path_group clk_core -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $::env(SPARE_FIT_SLACK)] {
  set end [sta::sta_to_db_pin [get_property $path endpoint]]
  set flop [$end getInst]
  if {![[$flop getMaster] isSequential]} continue
  foreach iterm [[$end getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  lassign [$gate getLocation] gate_x gate_y
  set nearest ""
  foreach spare $spare_gates {
    lassign [$spare getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $spare
      set nearest_distance $distance
    }
  }
  lassign [$flop getLocation] old_x old_y
  lassign [$nearest getLocation] x y
  $flop setLocation $x [expr {$y - [[$flop getMaster] getHeight]}]
  puts [format "place_detail: %s (%.1f ps) from %.1f um to beside %s, %.1f um from its last gate" [$flop getName] \
    [get_property $path slack] [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}] [$nearest getName] [expr {$nearest_distance / double($dbu)}]]
  incr moved
}
puts "place_detail: $moved SRAM read ends moved beside a spare cluster"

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

# Copy of the tree-stage database with one gate buffer moved away from its clock gate

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# First gate buffer of the first clock gate matching MOVE_GATE, by name,
# that drives its buffers itself rather than through drivers
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || ![string match $::env(MOVE_GATE) [$inst getName]]} continue
  set buffers {}
  set net [[$inst findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      dict set buffers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm getInst]
    }
  }
  if {[dict size $buffers]} {
    dict set gates [$inst getName] $buffers
  }
}
if {![dict size $gates]} {
  error "move_gate_buffer: no clock gate matching $::env(MOVE_GATE) drives a gate buffer"
}
set gate_name [lindex [lsort [dict keys $gates]] 0]
set driver [$block findInst $gate_name]
set buffers [dict get $gates $gate_name]
set moved_pin [lindex [lsort [dict keys $buffers]] 0]
set buffer [dict get $buffers $moved_pin]
set net [[$driver findITerm GCLK] getNet]

# The wires follow by an incremental global route, as in the flow's repairs
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -start_incremental

# Moved along the row toward the core's middle, so that it stays inside
set distance [expr {round($::env(MOVE_DISTANCE) * $dbu)}]
set core [$block getCoreArea]
lassign [$driver getLocation] driver_x driver_y
lassign [$buffer getLocation] x y
if {$driver_x > ([$core xMin] + [$core xMax]) / 2} {
  set distance [expr {-$distance}]
}
$buffer setLocation [expr {$driver_x + $distance}] $y
$buffer setPlacementStatus PLACED
global_route -end_incremental

file mkdir [file dirname $::env(BAD_DATABASE)]
write_db $::env(BAD_DATABASE)
set channel [open $::env(MOVED_PIN_FILE) w]
puts $channel $moved_pin
close $channel
set channel [open $::env(NET_PINS_FILE) w]
foreach iterm [$net getITerms] {
  puts $channel "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $channel
puts [format "move_gate_buffer: %s behind %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" [$buffer getName] [$driver getName] \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($driver_x + $distance) / $dbu}] [expr {double($y) / $dbu}]]

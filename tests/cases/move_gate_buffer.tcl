# Copy of a tree-stage database with one gate buffer moved away from its clock gate

read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# First gate buffer of the first combine tails gate, by name
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_core.u_combine_tails.* [$inst getName]]} {
    dict set gates [$inst getName] $inst
  }
}
if {![dict size $gates]} {
  error "move_gate_buffer: no clock gate in u_core.u_combine_tails"
}
set gate [dict get $gates [lindex [lsort [dict keys $gates]] 0]]
set buffers {}
foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
    dict set buffers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm getInst]
  }
}
if {![dict size $buffers]} {
  error "move_gate_buffer: [$gate getName] drives no gate buffer"
}
set moved_pin [lindex [lsort [dict keys $buffers]] 0]
set buffer [dict get $buffers $moved_pin]

# Moved along the row toward the core's middle, so that it stays inside
set distance [expr {round($::env(MOVE_DISTANCE) * $dbu)}]
set core [$block getCoreArea]
lassign [$gate getLocation] gate_x gate_y
lassign [$buffer getLocation] x y
if {$gate_x > ([$core xMin] + [$core xMax]) / 2} {
  set distance [expr {-$distance}]
}
$buffer setLocation [expr {$gate_x + $distance}] $y
$buffer setPlacementStatus PLACED

file mkdir [file dirname $::env(BAD_DATABASE)]
write_db $::env(BAD_DATABASE)
set channel [open $::env(MOVED_PIN_FILE) w]
puts $channel $moved_pin
close $channel
puts [format "move_gate_buffer: %s of %s moved from (%.1f, %.1f) to (%.1f, %.1f) um" [$buffer getName] [$gate getName] \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($gate_x + $distance) / $dbu}] [expr {double($y) / $dbu}]]

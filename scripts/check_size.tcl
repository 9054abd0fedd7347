# Read-back of the size stage's database against the list of cells it started from

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read_scenes.tcl
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/kept_cells.tcl

set listed {}
set channel [open $::env(SIZE_CELLS)]
while {[gets $channel line] >= 0} {
  set fields [split $line " "]
  dict set listed [lindex $fields 0] [lrange $fields 1 end]
}
close $channel
if {![dict size $listed]} {
  error "check_size: no cells in $::env(SIZE_CELLS)"
}

set block [ord::get_db_block]
set kept [kept_cells]
set faults {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[regexp {^(FILLER|DECAP)} $cell]} continue
  if {![dict exists $listed $name]} {
    lappend faults "$name ($cell) is not in the input"
    continue
  }
  lassign [dict get $listed $name] old x y orient
  dict unset listed $name
  if {[concat [$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend faults "$name moved from $x $y $orient to [$inst getLocation] [$inst getOrient]"
  }
  if {$cell eq $old} continue

  incr resized
  if {[dict exists $kept $name]} {
    lappend faults "[dict get $kept $name] cell $name resized from $old to $cell"
  } elseif {[$master isBlock] || [$master isSequential] || [string match TIE* $cell]} {
    lappend faults "register, macro or tie cell $name resized from $old to $cell"
  }
  if {$cell ni [narrower_cells $old]} {
    lappend faults "$name: $cell is not a narrower cell of the function and threshold voltage of $old"
  }
}
dict for {name fields} $listed {
  lappend faults "$name ([lindex $fields 0]) of the input is gone"
}

foreach fault $faults {
  puts "FAIL: $fault"
}
if {[llength $faults]} {
  error "check_size: [llength $faults] faults in [file tail $stage_input]"
}
puts "check_size: $resized cells resized, none of them a spare, clock, constant-net, port, hold or register cell,\
  each to a narrower cell of its function and threshold voltage, and every cell where it stood"

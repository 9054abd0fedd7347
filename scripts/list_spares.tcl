# Spare cells of a stage database: name, master, place and orientation

read_db $::env(STAGE_INPUT)
set out [open $::env(SPARE_LIST) w]
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  puts $out "[$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]"
  incr count
}
close $out
if {$count == 0} {
  error "list_spares: no spare cell in $::env(STAGE_INPUT)"
}
puts "list_spares: $count spare cells in $::env(STAGE_INPUT)"

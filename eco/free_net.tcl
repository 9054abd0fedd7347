# Held net that the bad route leaves free: the leaf net of one clock whose
# driver stands nearest to a cell of the patch

set layout $::env(ECO_INPUT_DEF)
set corner slow
source [file dirname [info script]]/../scripts/read_def_corner.tcl
source [file dirname [info script]]/nets.tcl
read_sdc $::env(SDC_FUNC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cells of the patch
set cells {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] ne "pin"} continue
  set name [lindex $fields 1]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "free_net: no cell $name in $layout"
  }
  set box [$inst getBBox]
  dict set cells $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
close $patch
if {![dict size $cells]} {
  error "free_net: $::env(ECO_PATCH) moves no pin"
}

set changed [read_changed_nets $::env(ECO_NETS)]

# Leaf nets: those on the clock pins of the clock's registers
set clock $::env(ECO_FREE_NET_CLOCK)
set leaves {}
foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL" || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} continue
  dict incr leaves [$net getName]
}
if {![dict size $leaves]} {
  error "free_net: no routed leaf net of $clock outside the patch's nets"
}

# Nearest driver
set best {}
dict for {name sinks} $leaves {
  set driver NULL
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      break
    }
  }
  if {$driver eq "NULL"} continue
  set box [$driver getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict for {cell place} $cells {
    lassign $place cell_x cell_y
    set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $name [$driver getName] $cell $sinks]
    }
  }
}
if {![llength $best]} {
  error "free_net: no leaf net of $clock has a driver"
}
lassign $best distance name driver cell sinks

set out [open $::env(ECO_FREE_NET_FILE).new w]
puts $out $name
close $out
file rename -force $::env(ECO_FREE_NET_FILE).new $::env(ECO_FREE_NET_FILE)
puts [format "free_net: %s, %d sinks, driven by %s at %.1f um from %s, nearest of %d leaf nets of %s" \
  $name $sinks $driver [expr {double($distance) / $dbu}] $cell [dict size $leaves] $clock]

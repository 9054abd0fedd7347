# Apply a gate-level patch to the base layout
#
# Every pin line moves one pin to its net. The nets whose pins change must be
# exactly those that the patch lists, and only they are routed again. A net
# that only gains pins keeps its wires, and the router adds the branches to
# the new pins, so a tapped clock or decode net keeps its old route and its
# neighbours see the same coupling. Every other changed net loses its wires.

source [file dirname [info script]]/read_layout.tcl

set listed {}
set moves {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    pin { lappend moves [lrange $fields 1 3] }
    net { dict set listed [lindex $fields 1] [lindex $fields 2] }
    default {
      if {[llength $fields] > 0 && ![string match #* [lindex $fields 0]]} {
        error "apply: unparsed patch line '$line'"
      }
    }
  }
}
close $patch
if {[llength $moves] == 0} {
  error "apply: the patch moves no pin"
}

# Pin moves
set gained {}
set lost {}
foreach move $moves {
  lassign $move cell pin net_name
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    error "apply: no cell $cell"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "apply: no pin $pin on $cell"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old getName] eq $net_name} {
      error "apply: $cell/$pin is already on $net_name"
    }
    dict incr lost [$old getName]
    $iterm disconnect
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
    dict set created $net_name 1
  }
  dict incr gained $net_name
  $iterm connect $net
}

# Changed nets against the list
set changed {}
foreach name [lsort -unique [concat [dict keys $gained] [dict keys $lost]]] {
  if {[info exists created] && [dict exists $created $name]} {
    set change new
  } elseif {[dict exists $gained $name] && [dict exists $lost $name]} {
    set change both
  } elseif {[dict exists $gained $name]} {
    set change gains
  } else {
    set change loses
  }
  dict set changed $name $change
}
set failures 0
dict for {name change} $changed {
  if {![dict exists $listed $name]} {
    puts "FAIL apply: net $name $change is not listed in the patch"
    incr failures
  } elseif {[dict get $listed $name] ne $change} {
    puts "FAIL apply: net $name is listed as [dict get $listed $name] but $change"
    incr failures
  }
}
dict for {name change} $listed {
  if {![dict exists $changed $name]} {
    puts "FAIL apply: listed net $name does not change"
    incr failures
  }
}
if {$failures > 0} {
  error "apply: $failures nets differ from the patch's list"
}

# Unrouting
foreach name [dict keys $changed] {
  if {[dict get $changed $name] eq "gains"} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set out [open $::env(ECO_NETS) w]
dict for {name change} $changed {
  puts $out "$name $change"
}
close $out
write_def $::env(ECO_OUTPUT_DEF)
set kept [llength [lsearch -all [dict values $changed] gains]]
puts "apply: [llength $moves] pins moved, [dict size $changed] nets changed, $kept of them keep their wires"

# Room under the slew and capacitance limits on every net at SS, both modes

set stage_input $::env(STAGE_INPUT)
set room_limit $::env(ROOM_LIMIT)
set ::env(CHECK_CORNER) slow
source $::env(FLOW_DIR)/read_corner.tcl

# Mode ports
# test_mode and scan_en are held in both modes, and this timer then reads no
# real slew on their nets, while the sign-off timer reads their full slew
# under the same case analysis. Both are freed in both modes, as the repair
# steps free them for their electrical repair.
foreach mode {func scan_shift} {
  set_mode $mode
  unset_case_analysis [get_ports {test_mode scan_en}]
}
set_mode func

# Every pin against its limit, as {room kind pin figure limit}
# The limits are the timer's: the SDC's set_max_transition (the clock-path
# value on clock pins) under Liberty's max_transition for slew, and the
# driver's Liberty max_capacitance for capacitance. A pin takes its worst
# mode.
proc limit_rows {kind} {
  with_output_to_variable text {
    report_check_types -max_$kind -max_count 10000000 -digits 3 -no_line_splits
  }
  set rows {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((MET|VIOLATED)\)$} $line -> pin limit figure]} {
      if {$limit > 0} {
        lappend rows [list [expr {100.0 * ($limit - $figure) / $limit}] $kind $pin $figure $limit]
      }
    }
  }
  if {![llength $rows]} {
    error "check_electrical_room: no $kind limits read"
  }
  return $rows
}
set slew_rows [limit_rows slew]
set capacitance_rows [limit_rows capacitance]
puts "check_electrical_room: [llength $slew_rows] pins against slew limits,\
  [llength $capacitance_rows] drivers against capacitance limits"

# Net and driver of a pin or port, by name
proc net_of {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    set net [[$inst findITerm [string range $name [expr {$slash + 1}] end]] getNet]
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    }
  }
  list [$net getName] $driver
}

# Nets by their least room
# Pins are taken in order of room, and a net is given by its first pin, so
# only the pins down to the tenth net and the last one under the limit are
# looked up.
set units {slew ps capacitance fF}
set seen {}
set least {}
set failures {}
foreach row [lsort -real -index 0 [concat $slew_rows $capacitance_rows]] {
  lassign $row room kind pin figure limit
  if {[llength $least] >= 10 && $room >= $room_limit} break
  lassign [net_of $pin] net driver
  if {[dict exists $seen $net]} continue
  dict set seen $net 1
  set line [format "%7.3f  %-11s %9.3f %9.3f %-3s  %s  %s  %s" $room $kind $figure $limit [dict get $units $kind] \
    $net $driver $pin]
  if {[llength $least] < 10} {
    lappend least $line
  }
  if {$room < $room_limit} {
    lappend failures $line
    puts [format "FAIL %s (driver %s) %s %.3f %s against %.3f at %s, %.3f%% room under %s%%" $net $driver $kind \
      $figure [dict get $units $kind] $limit $pin $room $room_limit]
  }
}

# Least room on each mode port's nets, from the port to the last buffer
source $::env(FLOW_DIR)/clock_nets.tcl
set mode_least {}
foreach port {test_mode scan_en} {
  set names {}
  foreach net [buffered_nets [[[ord::get_db_block] findBTerm $port] getNet]] {
    dict set names [$net getName] 1
  }
  foreach row [lsort -real -index 0 $slew_rows] {
    lassign $row room kind pin figure limit
    lassign [net_of $pin] net driver
    if {[dict exists $names $net]} {
      lappend mode_least [format "%-10s %7.3f  %-11s %9.3f %9.3f %-3s  %s  %s  %s" $port $room $kind $figure $limit \
        [dict get $units $kind] $net $driver $pin]
      break
    }
  }
}

set report [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt w]
puts $report "$stage_input, $wires wires, SS, func and scan_shift with test_mode and scan_en free"
puts $report "[llength $slew_rows] pins against slew limits, [llength $capacitance_rows] drivers against capacitance limits"
puts $report ""
puts $report "Ten nets with the least room"
set header [format "%7s  %-11s %9s %9s %-3s  %s" room_% kind figure limit unit "net  driver  pin"]
puts $report $header
foreach line $least {
  puts $report $line
}
puts $report ""
puts $report "Least room on the mode ports' nets"
foreach line $mode_least {
  puts $report $line
}
puts $report ""
puts $report "[llength $failures] nets with less than $room_limit% room"
if {[llength $failures]} {
  puts $report $header
  foreach line $failures {
    puts $report $line
  }
}
close $report
puts [read [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt]]

if {[llength $failures]} {
  error "check_electrical_room: [llength $failures] nets with less than $room_limit% room"
}
puts "check_electrical_room: every net keeps $room_limit% room under its limits"

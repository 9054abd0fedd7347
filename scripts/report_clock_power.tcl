# Power of the clock networks at TT, by part of the tree, level and leaf net

set stage_input $::env(STAGE_INPUT)

# Kit views at TT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set typical_libs [string map {_SS_ _TT_} [concat $::env(CELL_LIBS) $::env(CLOCK_LIBS)]]
foreach lib [concat $typical_libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $stage_input

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
set ::clock_tree_built 0
read_sdc $::env(SDC_FUNC_1125)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/parasitics.tcl
set wires [read_parasitics]

source $::env(FLOW_DIR)/clock_nets.tcl
set block [ord::get_db_block]

# Workload rates
# Only the clock ports and the gate enables are read from the workload's
# activity file, as {transitions per second, share of time high}.
proc read_workload {path} {
  set found {}
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {![regexp {activity\((.+)\)"? \{(\S+) (\S+)\}$} $line -> name density duty]} continue
    set name [string map {\\ {}} $name]
    if {$name in {clk_core clk_fab pclk scan_clk} || [string match *.ENA $name]} {
      dict set found $name [list $density $duty]
    }
  }
  close $channel
  return $found
}
set workload [read_workload $::env(GATE_ACTIVITY)]
foreach port {clk_core clk_fab scan_clk} {
  if {![dict exists $workload $port]} {
    error "report_clock_power: $::env(GATE_ACTIVITY) has no rate for $port"
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Clock networks
# Each port's network is walked through buffers, muxes and gates (CLK only)
# down to flops and macros. scan_clk stops at the root muxes, so its part
# is the port buffer, the branch to the clk_core mux and the delay chains.
set tree_of {}
set level_of {}
set input_of {}
foreach port {clk_core clk_fab pclk scan_clk} {
  set pending [list [list [[$block findBTerm $port] getNet] 0]]
  set seen {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net level
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
      } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      if {$port eq "scan_clk" && [string match AO22* $master]} continue
      set name [$inst getName]
      if {[dict exists $tree_of $name]} continue
      dict set tree_of $name $port
      dict set level_of $name [expr {$level + 1}]
      dict set input_of $name $net
      set output [output_net $inst]
      if {$output ne "NULL"} {
        lappend pending [list $output [expr {$level + 1}]]
      }
    }
  }
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# Clock gates are sequential cells of the kit too
proc is_flop {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] && ![$master isBlock] && ![is_gate $inst]}
}

# A buffer drives a macro feed when every load below it is a macro clock pin
proc drives_macro {inst} {
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock]} continue
    if {[is_flop $load] || [is_gate $load] || ![drives_macro $load]} {
      return 0
    }
  }
  expr {$loads > 0}
}

# Part of the tree for each cell
# Cells are met in the order of the walk, so a driver has its part before
# its loads.
set part_of {}
dict for {name port} $tree_of {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set driver [driver_of [dict get $input_of $name]]
  set driver_part ""
  if {$driver ne "NULL" && [dict exists $part_of [[$driver getInst] getName]]} {
    set driver_part [dict get $part_of [[$driver getInst] getName]]
  }
  if {$port eq "scan_clk"} {
    set part scan
  } elseif {[string match AO22* $master] || [string match clk_core_trunk_* $name]} {
    set part trunk
  } elseif {[is_gate $inst]} {
    set part gate
  } elseif {$driver_part in {gate gate_buffer}} {
    set part gate_buffer
  } elseif {[drives_macro $inst]} {
    set part macro
  } else {
    set part upper
    foreach iterm [[output_net $inst] getITerms] {
      if {[$iterm isInputSignal] && ([is_flop [$iterm getInst]] || [is_gate [$iterm getInst]])} {
        set part leaf
        break
      }
    }
  }
  dict set part_of $name $part
}

# Mode ports
# Activity is propagated through the root muxes without case analysis, so
# test_mode and scan_en are held still here, as in the workload, and the
# muxes pass each clock at its own rate. scan_clk is no clock in the
# functional mode, and its branch toggles at the workload's rate of its port.
# Rates are given per cycle of a clock, scaled by that clock's rate in the
# workload, so that neither the time unit nor the workload's exact period
# matters.
set_power_activity -input_ports [get_ports {test_mode scan_en}] -activity 0 -duty 0
lassign [dict get $workload scan_clk] density duty
lassign [dict get $workload clk_core] core_density
set_power_activity -input_ports [get_ports scan_clk] -activity [expr {2.0 * $density / $core_density}] -duty $duty \
  -clock clk_core

# Gate enables
# Each gate's enable takes the workload's rate of the pin of the same name.
# A gate that the workload does not name is enabled GATE_ENABLE_DUTY of the
# time, one cycle at a time.
set defaulted {}
set gate_count 0
dict for {name port} $tree_of {
  if {[dict get $part_of $name] ne "gate"} continue
  incr gate_count
  set key "[string map {\\ {}} $name].ENA"
  lassign [dict get $workload $port] clock_density
  if {[dict exists $workload $key]} {
    lassign [dict get $workload $key] density duty
    set activity [expr {2.0 * $density / $clock_density}]
  } else {
    set duty $::env(GATE_ENABLE_DUTY)
    set activity [expr {2.0 * $duty}]
    lappend defaulted $name
  }
  set_power_activity -pins [get_pins $name/ENA] -activity $activity -duty $duty -clock $port
  # Propagated through the gate as through an AND, the gated clock would
  # also toggle with the enable and read half as fast again as the
  # workload's gated nets. The latch holds the enable while the clock is
  # high, so the gated clock makes one pulse in each enabled cycle.
  set_power_activity -pins [get_pins $name/GCLK] -activity [expr {2.0 * $duty}] -duty [expr {$duty / 2.0}] -clock $port
}

# Power of each cell
set power {}
with_output_to_variable text {
  report_power -instances [get_cells [dict keys $tree_of]] -digits 6
}
foreach line [split $text "\n"] {
  if {[regexp {^\s*([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+(\S+)$} $line -> internal switching leakage total name]} {
    dict set power [string map {\\ {}} $name] [list $internal $switching $leakage]
  }
}
dict for {name port} $tree_of {
  if {![dict exists $power [string map {\\ {}} $name]]} {
    error "report_clock_power: no power reported for $name"
  }
}

# Wire and pin capacitance of a net, as {wire {pin capacitance ...}}
proc net_loads {net} {
  with_output_to_variable text {
    report_net -digits 4 [get_nets [$net getName]]
  }
  if {![regexp {Wire capacitance: ([-0-9.e+]+)} $text -> wire]} {
    error "report_clock_power: no wire capacitance for [$net getName]"
  }
  set pins {}
  set loads 0
  foreach line [split $text "\n"] {
    if {$line eq "Load pins"} {
      set loads 1
    } elseif {$loads && [regexp {^ (\S+) input \(\S+\) ([0-9.e+]+)(?:-([0-9.e+]+))?} $line -> pin low high]} {
      dict set pins $pin [expr {$high eq "" ? $low : $high}]
    }
  }
  list $wire $pins
}

# Parts of the breakdown, in the order of the table
set parts {
  trunk "trunk: root muxes, trunk buffers, their wires"
  upper "upper tree: buffers above the leaves, their wires"
  leaf "leaf buffers, own power"
  leaf_wire "leaf wires"
  flop_pin "flop clock pins on the tree"
  gate "clock gates, their clock pins and gated nets"
  gate_buffer "gate buffers, their wires and flop pins"
  macro "macro feeds: buffers, repeaters, wires, macro pins"
  scan "scan_clk port buffer, branch and delay chains"
}
set clocks {clk_core clk_fab pclk scan_clk}
set sum {}
set kinds {}
proc add {part port kind value} {
  upvar sum sum kinds kinds
  dict set sum $part $port [expr {[dict exists $sum $part $port] ? [dict get $sum $part $port] + $value : $value}]
  dict set kinds $part $kind [expr {[dict exists $kinds $part $kind] ? [dict get $kinds $part $kind] + $value : $value}]
}

# Each cell's own power goes to its part. Its output's switching is split
# over the net by capacitance: the wire and the loads of a leaf net, the
# flop pins of any net on the tree, the gates' clock pins and the macro
# buffers' inputs go to those parts, and the rest stays with the driver.
set leaf_rows {}
set level_rows {}
dict for {name port} $tree_of {
  set inst [$block findInst $name]
  set part [dict get $part_of $name]
  lassign [dict get $power [string map {\\ {}} $name]] internal switching leakage
  add $part $port internal $internal
  add $part $port leakage $leakage
  set net [output_net $inst]
  set wire 0.0
  set flops 0
  set gates 0
  set pin_total 0.0
  if {$net ne "NULL"} {
    lassign [net_loads $net] wire pins
    set total $wire
    dict for {pin cap} $pins {
      set total [expr {$total + $cap}]
    }
    set pin_total [expr {$total - $wire}]
    set wire_part [expr {$part eq "leaf" ? "leaf_wire" : $part}]
    add $wire_part $port switching [expr {$total > 0 ? $switching * $wire / $total : 0.0}]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set pin [string map {\\ {}} "[$load getName]/[[$iterm getMTerm] getName]"]
      if {![dict exists $pins $pin]} {
        error "report_clock_power: no capacitance for $pin on [$net getName]"
      }
      set cap [dict get $pins $pin]
      set load_part $part
      if {[is_flop $load]} {
        incr flops
        if {$part ni {gate_buffer gate}} {
          set load_part flop_pin
        }
      } elseif {[is_gate $load]} {
        incr gates
        set load_part gate
      } elseif {[dict exists $part_of [$load getName]] && [dict get $part_of [$load getName]] eq "macro"} {
        set load_part macro
      } elseif {$part eq "leaf"} {
        set load_part upper
      }
      add $load_part $port switching [expr {$total > 0 ? $switching * $cap / $total : 0.0}]
    }
  }
  set master [[$inst getMaster] getName]
  if {$part eq "leaf"} {
    lappend leaf_rows [list [$net getName] $name $master [dict get $level_of $name] $flops $gates $wire $pin_total \
      $switching [expr {$internal + $leakage}]]
  }
  if {$part in {trunk upper leaf}} {
    set key [list $port [dict get $level_of $name]]
    if {![dict exists $level_rows $key]} {
      dict set level_rows $key [list 0 {} 0.0 0.0 0.0 0]
    }
    lassign [dict get $level_rows $key] count masters own out wire_sum leaves
    dict incr masters [regsub {_ASAP7_75t_.*} $master {}]
    dict set level_rows $key [list [incr count] $masters [expr {$own + $internal + $leakage}] \
      [expr {$out + $switching}] [expr {$wire_sum + $wire}] [expr {$leaves + ($part eq "leaf")}]]
  }
}

# Report
set report [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt w]
puts $report "$stage_input, $wires wires, TT, clk_core at [format %.0f [get_property [get_clocks clk_core] period]] ps"
puts $report "gate enables from $::env(GATE_ACTIVITY): [expr {$gate_count - [llength $defaulted]}] of $gate_count gates,\
  the others at duty $::env(GATE_ENABLE_DUTY); each gated net makes one pulse in each enabled cycle"
foreach name $defaulted {
  puts $report "  default enable: $name"
}
puts $report ""
puts $report [format "%-52s %9s %9s %9s %9s %9s %7s" part clk_core clk_fab pclk scan_clk "total uW" share]
set grand 0.0
foreach {part label} $parts {
  foreach port $clocks {
    set grand [expr {$grand + ([dict exists $sum $part $port] ? [dict get $sum $part $port] : 0.0)}]
  }
}
set column_sum {}
foreach {part label} $parts {
  set row {}
  set total 0.0
  foreach port $clocks {
    set value [expr {[dict exists $sum $part $port] ? [dict get $sum $part $port] * 1e6 : 0.0}]
    lappend row [format %.1f $value]
    set total [expr {$total + $value}]
    dict set column_sum $port [expr {([dict exists $column_sum $port] ? [dict get $column_sum $port] : 0.0) + $value}]
  }
  puts $report [format "%-52s %9s %9s %9s %9s %9.1f %6.1f%%" $label {*}$row $total [expr {100.0 * $total / ($grand * 1e6)}]]
}
puts $report [format "%-52s %9.1f %9.1f %9.1f %9.1f %9.1f %6.1f%%" total {*}[lmap port $clocks {dict get $column_sum $port}] \
  [expr {$grand * 1e6}] 100.0]

puts $report ""
puts $report [format "%-52s %9s %9s %9s" part "internal" "switching" "leakage"]
set kind_sum {}
foreach {part label} $parts {
  set row [lmap kind {internal switching leakage} {expr {[dict exists $kinds $part $kind] ? [dict get $kinds $part $kind] * 1e6 : 0.0}}]
  foreach kind {internal switching leakage} value $row {
    dict set kind_sum $kind [expr {([dict exists $kind_sum $kind] ? [dict get $kind_sum $kind] : 0.0) + $value}]
  }
  puts $report [format "%-52s %9.1f %9.1f %9.1f" $label {*}$row]
}
puts $report [format "%-52s %9.1f %9.1f %9.1f" total {*}[dict values $kind_sum]]

puts $report ""
puts $report "Buffers by level (trunk, upper and leaf parts): own is internal and leakage, out the switching of the output net"
puts $report [format "%-9s %5s %5s %6s %9s %9s %10s  %s" clock level cells leaves "own uW" "out uW" "wire fF" masters]
foreach key [lsort -dictionary [dict keys $level_rows]] {
  lassign $key port level
  lassign [dict get $level_rows $key] count masters own out wire leaves
  puts $report [format "%-9s %5d %5d %6d %9.1f %9.1f %10.1f  %s" $port $level $count $leaves [expr {$own * 1e6}] \
    [expr {$out * 1e6}] $wire [join [lmap {cell number} [lsort -stride 2 $masters] {string cat $cell ":" $number}] " "]]
}
close $report

set leaf_report [open $::env(REPORT_DIR)/$::env(CHECK_NAME).leaves.rpt w]
puts $leaf_report [format "%-40s %-22s %5s %5s %5s %9s %9s %9s %9s  %s" net master level flops gates "wire fF" "pins fF" \
  "switch uW" "own uW" driver]
foreach row [lsort -real -decreasing -index 8 $leaf_rows] {
  lassign $row net name master level flops gates wire pins switching own
  puts $leaf_report [format "%-40s %-22s %5d %5d %5d %9.2f %9.2f %9.2f %9.2f  %s" $net $master $level $flops $gates $wire $pins \
    [expr {$switching * 1e6}] [expr {$own * 1e6}] $name]
}
close $leaf_report

puts [read [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt]]
puts [format "report_clock_power: %.3f mW in %d clock cells, %d leaf buffers, %s wires" [expr {$grand * 1e3}] \
  [dict size $tree_of] [llength $leaf_rows] $wires]

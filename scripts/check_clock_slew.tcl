# Slew at every pin of the clock trees against the SDC's clock-path limit
#
# Every net of each clock network is read: from the clock port through the
# root muxes, the trunk, the clock gates (CLK to GCLK), the gate buffers,
# the leaf buffers and the scan_clk delay chains, down to the clock pins of
# registers and macros. Each mode is held to the set_max_transition
# -clock_path value of its own SDC.

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read_scenes.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set wires [read_parasitics]

# The last limit set, following sourced files in order
proc clock_path_limit {sdc} {
  set limit ""
  set channel [open $sdc]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*source\s+(\S+)} $line -> included] && [file exists $included]} {
      set found [clock_path_limit $included]
      if {$found ne ""} {
        set limit $found
      }
    } elseif {[regexp {^\s*set_max_transition\s+([0-9.]+)\s+-clock_path} $line -> found]} {
      set limit $found
    }
  }
  close $channel
  return $limit
}

# Nets of the network below a port, each as {net driver sinks}
# Clock gates are sequential cells of the kit, so they are told apart by
# name before the walk stops at registers: a gate is passed from CLK to
# GCLK. The root muxes are passed from their clock inputs only.
proc network_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set pending [list [list [[$block findBTerm $port] getNet] ""]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net driver
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      lappend sinks "[$inst getName]/$pin"
      if {[string match ICG* $master]} {
        if {$pin ne "CLK"} continue
      } elseif {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
        continue
      }
      if {[string match AO22* $master] && $pin ni {A1 B1}} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [list [$output getNet] "[$inst getName]/[[$output getMTerm] getName]"]
        }
      }
    }
    lappend found [list [$net getName] $driver $sinks]
  }
  return $found
}

proc pin_slew {name scene} {
  with_output_to_variable text {report_slews -scenes $scene [get_pins $name]}
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "check_clock_slew: no slew at $name in $scene"
  }
  expr {max($rise, $fall)}
}

set failures 0
set report [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt w]
set net_report [open $::env(REPORT_DIR)/$::env(CHECK_NAME).nets.rpt w]
puts $report "$stage_input, $wires wires"
puts $report [format "%-11s %-9s %6s %9s %7s  %s" scene clock pins worst_ps limit "worst net, its driver and worst sink"]
puts $net_report "$stage_input, $wires wires: nets with a pin over the clock-path limit"
puts $net_report [format "%-11s %-9s %9s %5s  %s" scene clock worst_ps over "net, driver, worst sink"]
foreach {scene sdc} [list func_slow $::env(SDC_FUNC) func_fast $::env(SDC_FUNC) \
    shift_slow $::env(SDC_SHIFT) shift_fast $::env(SDC_SHIFT)] {
  set limit [clock_path_limit $sdc]
  if {$limit eq ""} {
    error "check_clock_slew: $sdc sets no set_max_transition -clock_path"
  }
  set_scene $scene
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set nets [network_nets $clock]
    if {[llength $nets] < 2} {
      error "check_clock_slew: no clock network below $clock"
    }
    set worst 0.0
    set worst_row ""
    set count 0
    set over 0
    set over_rows {}
    foreach entry $nets {
      lassign $entry net driver sinks
      set net_worst 0.0
      set net_pin ""
      set net_over 0
      set pins $sinks
      if {$driver ne ""} {
        set pins [linsert $sinks 0 $driver]
      }
      foreach name $pins {
        set slew [pin_slew $name $scene]
        incr count
        if {$slew > $net_worst} {
          set net_worst $slew
          set net_pin $name
        }
        if {$slew > $limit} {
          incr over
          incr net_over
          if {$over <= 10} {
            puts [format "FAIL %s %s slew %.1f ps over %s ps at %s" $scene $clock $slew $limit $name]
          }
        }
      }
      set row [list $net [expr {$driver eq "" ? $clock : $driver}] $net_pin]
      if {$net_over} {
        lappend over_rows [list $net_worst $net_over $row]
      }
      if {$net_worst > $worst} {
        set worst $net_worst
        set worst_row $row
      }
    }
    foreach over_row [lsort -real -decreasing -index 0 $over_rows] {
      lassign $over_row net_worst net_over row
      puts $net_report [format "%-11s %-9s %9.1f %5d  %s" $scene $clock $net_worst $net_over [join $row ", "]]
    }
    if {$over > 10} {
      puts "FAIL $scene $clock: [expr {$over - 10}] more pins over $limit ps"
    }
    incr failures $over
    puts $report [format "%-11s %-9s %6d %9.1f %7s  %s" $scene $clock $count $worst $limit [join $worst_row ", "]]
  }
}
close $net_report
close $report
puts [read [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt]]

if {$failures} {
  error "check_clock_slew: $failures pins over the limit"
}
puts "check_clock_slew: every clock pin within its limit"

# Slew at every pin of the clock trees against the SDC's clock-path limit
#
# The pins are found from each clock port through the network: buffers,
# inverters, the root muxes, the clock gates (CLK to GCLK) and the scan_clk
# delay chains, down to the clock pins of registers and macros. Each mode is
# held to the set_max_transition -clock_path value of its own SDC.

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

# Pins of the network below a port, as full names
proc network_pins {port} {
  set block [ord::get_db_block]
  set found {}
  set seen {}
  set pending [list [[$block findBTerm $port] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$master isBlock] || [$master isSequential]} continue
      if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[string match AO22* [$master getName]] && [[$iterm getMTerm] getName] ni {A1 B1}} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend found "[$inst getName]/[[$output getMTerm] getName]"
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

set failures 0
set report [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt w]
puts $report "$stage_input, $wires wires"
puts $report [format "%-11s %-9s %6s %9s %7s  %s" scene clock pins worst_ps limit "worst pin"]
foreach {scene sdc} [list func_slow $::env(SDC_FUNC) func_fast $::env(SDC_FUNC) \
    shift_slow $::env(SDC_SHIFT) shift_fast $::env(SDC_SHIFT)] {
  set limit [clock_path_limit $sdc]
  if {$limit eq ""} {
    error "check_clock_slew: $sdc sets no set_max_transition -clock_path"
  }
  set_scene $scene
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set worst 0.0
    set worst_pin ""
    set over 0
    set pins [network_pins $clock]
    if {[llength $pins] < 2} {
      error "check_clock_slew: no clock network below $clock"
    }
    foreach name $pins {
      with_output_to_variable text {report_slews -scenes $scene [get_pins $name]}
      if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
        error "check_clock_slew: no slew at $name in $scene"
      }
      set slew [expr {max($rise, $fall)}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
      if {$slew > $limit} {
        incr over
        if {$over <= 10} {
          puts [format "FAIL %s %s slew %.1f ps over %s ps at %s" $scene $clock $slew $limit $name]
        }
      }
    }
    if {$over > 10} {
      puts "FAIL $scene $clock: [expr {$over - 10}] more pins over $limit ps"
    }
    incr failures $over
    puts $report [format "%-11s %-9s %6d %9.1f %7s  %s" $scene $clock [llength $pins] $worst $limit $worst_pin]
  }
}
close $report
puts [read [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt]]

if {$failures} {
  error "check_clock_slew: $failures pins over the limit"
}
puts "check_clock_slew: every clock pin within its limit"

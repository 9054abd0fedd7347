# Insertion delay and skew of every clock domain, both modes at both corners,
# and scan_clk by tree in scan_shift
#
# Insertion is the latest rising arrival at a sink, derates included, and
# skew the spread of those arrivals over the domain's register and macro
# clock pins. In scan_shift, scan_clk is one domain over all three trees.

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read_scenes.tcl
source $::env(FLOW_DIR)/parasitics.tcl
set wires [read_parasitics]

set insertion_limit $::env(INSERTION_BUDGET)
set skew_limit $::env(SKEW_LIMIT)
set insertion_clocks {clk_core clk_fab}

proc late_rise {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "check_clock_tree: no $clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

set failures 0
set shift_arrival {}

# Cells on clock nets
# Only the tree stage's own buffers, gates and muxes may stand on a clock
# net. A cell that repair made (by the names that repair gives) or of any
# other master fails.
source $::env(FLOW_DIR)/clock_nets.tcl
set tree_masters [concat $::env(CLOCK_BUFFERS) $::env(CLOCK_ROOT_BUFFER) $::env(TRUNK_BUFFER) $::env(GATE_BUFFER) \
  $::env(MACRO_CLOCK_BUFFER) $::env(CLOCK_GATE_CELL) $::env(CLOCK_MUX_CELL) $::env(SCAN_DELAY_BUFFER)]
lassign [clock_network] clock_nets clock_cells
set clock_net_names [lmap net $clock_nets {$net getName}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $clock_cells] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set input ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] in $clock_net_names} {
      set input [[$iterm getNet] getName]
    }
  }
  if {[regexp {^(wire|rebuffer|split|hold|clone|eco_hold|input|output)[0-9_]} $name]} {
    puts "FAIL $name ($master) on clock net $input was made by repair"
    incr failures
  } elseif {$master ni $tree_masters} {
    puts "FAIL $name ($master) on clock net $input is not a clock tree cell"
    incr failures
  }
}
puts "check_clock_tree: [llength $clock_cells] cells on [llength $clock_nets] clock nets"
set report [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt w]
puts $report "$stage_input, $wires wires"
puts $report [format "%-11s %-9s %6s %10s %10s %8s  %s" scene clock sinks insertion earliest skew "latest sink"]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set_scene $scene
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set latest -1e9
    set earliest 1e9
    set latest_pin ""
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
      error "check_clock_tree: $clock reaches no sink in $scene"
    }
    foreach pin $pins {
      set time [late_rise $pin $scene $clock]
      if {$clock eq "scan_clk"} {
        dict set shift_arrival $scene [get_full_name $pin] $time
      }
      if {$time > $latest} {
        set latest $time
        set latest_pin [get_full_name $pin]
      }
      set earliest [expr {min($earliest, $time)}]
    }
    set skew [expr {$latest - $earliest}]
    puts $report [format "%-11s %-9s %6d %10.1f %10.1f %8.1f  %s" $scene $clock [llength $pins] $latest $earliest $skew $latest_pin]
    if {$clock in $insertion_clocks && $latest > $insertion_limit} {
      puts [format "FAIL %s %s insertion %.1f ps over %d ps at %s" $scene $clock $latest $insertion_limit $latest_pin]
      incr failures
    }
    if {$skew > $skew_limit} {
      puts [format "FAIL %s %s skew %.1f ps over %d ps" $scene $clock $skew $skew_limit]
      incr failures
    }
  }
}

# scan_clk by tree
# The branches into the clk_fab and pclk muxes are balanced against the
# clk_core tree at SS only, so both corners are shown: each tree's mean
# shift arrival, its offset from the clk_core tree, and the worst shift hold
# from every tree to every other.
set_mode func
set trees {clk_core clk_fab pclk}
foreach tree $trees {
  set tree_clock_pins($tree) [all_registers -clock $tree -clock_pins]
  set tree_data_pins($tree) [all_registers -clock $tree -data_pins]
}
puts $report ""
puts $report [format "%-11s %-9s %6s %10s %8s" scene tree sinks mean offset]
foreach scene {shift_slow shift_fast} {
  set arrivals [dict get $shift_arrival $scene]
  foreach tree $trees {
    set times [lmap pin $tree_clock_pins($tree) {dict get $arrivals [get_full_name $pin]}]
    set mean($tree) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $report [format "%-11s %-9s %6d %10.1f %+8.1f" $scene $tree [llength $times] $mean($tree) \
      [expr {$mean($tree) - $mean(clk_core)}]]
  }
}
puts $report ""
puts $report [format "%-11s %-20s %10s" scene "launch -> capture" hold_ps]
foreach scene {shift_slow shift_fast} {
  set_scene $scene
  foreach launch $trees {
    foreach capture $trees {
      set path [lindex [find_timing_paths -path_delay min -scenes $scene -from $tree_clock_pins($launch) \
        -to $tree_data_pins($capture) -group_path_count 1] 0]
      set slack [expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}]
      puts $report [format "%-11s %-20s %10s" $scene "$launch -> $capture" $slack]
    }
  }
}

close $report
puts [read [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt]]

if {$failures} {
  error "check_clock_tree: $failures failures"
}
puts "check_clock_tree: insertion and skew within limits"

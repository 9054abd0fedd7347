# Worst setup paths of a routed layout at SS under one grade's constraints

set stage_input $::env(STAGE_INPUT)
set sdc $::env(SDC_FUNC)
set period $::env(GRADE_PERIOD)

set ::env(CHECK_CORNER) slow
source $::env(FLOW_DIR)/read_corner.tcl

# The constraints must be the grade's
set loaded [get_property [get_clocks clk_core] period]
if {abs($loaded - $period) > 0.5} {
  error "report_grade_timing: $sdc sets clk_core to $loaded ps, not $period ps"
}

set report [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt w]
puts $report "Setup at SS with clk_core at $period ps ($sdc), parasitics $wires"
puts $report [format "\n%-12s %10s %12s %8s" group worst_ps tns_ps failing]
foreach group {clk_core clk_fab pclk {path delay}} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -scenes func_slow -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    error "report_grade_timing: no path in group $group"
  }
  puts $report [format "%-12s %10.1f %12.1f %8d" [string map {" " _} $group] $worst $total $failing]
}

# clk_core endpoints by path class
source $::env(FLOW_DIR)/path_classes.tcl
set classes $path_classes
set class_count {}
set class_worst {}
foreach path [find_timing_paths -path_delay max -scenes func_slow -path_group clk_core -group_path_count 100000 -endpoint_path_count 1] {
  set slack [get_property $path slack]
  set name [path_class $classes [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {![dict exists $class_worst $name] || $slack < [dict get $class_worst $name]} {
    dict set class_worst $name $slack
  }
  if {$slack < 0} {
    dict incr class_count $name
  }
}
puts $report [format "\n%-28s %8s %10s" class failing worst_ps]
foreach {name starts ends} $classes {
  if {[dict exists $class_worst $name]} {
    set failing [expr {[dict exists $class_count $name] ? [dict get $class_count $name] : 0}]
    puts $report [format "%-28s %8d %10.1f" $name $failing [dict get $class_worst $name]]
  }
}

# Worst clk_core endpoints
puts $report "\nworst clk_core endpoints"
foreach path [find_timing_paths -path_delay max -scenes func_slow -path_group clk_core -group_path_count 25 -endpoint_path_count 1] {
  puts $report [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
# Cells between the primitive ports and the prim_ready register, which must
# carry no hold delay
set from_ports {}
foreach pin [get_fanout -from [get_ports {prim_valid prim_data*}] -flat] {
  dict set from_ports [get_full_name $pin] 1
}
set decode_cells {}
foreach pin [get_fanin -to [get_pins -of_objects [get_cells u_core.u_prim_in.ready_q*] -filter "direction == input"] -flat] {
  if {[dict exists $from_ports [get_full_name $pin]] && [get_property $pin is_port] == 0} {
    dict set decode_cells [get_full_name [get_cells -of_objects $pin]] [get_property [get_cells -of_objects $pin] ref_name]
  }
}
set hold_cells [dict filter $decode_cells script {name master} {expr {[string match hold* $name] || [string match HB* $master]}}]
puts $report "\nprim_ready decode: [dict size $decode_cells] cells from the primitive ports, [dict size $hold_cells] hold buffers or delay cells"
dict for {name master} $hold_cells {
  puts $report "  $name ($master)"
}

close $report

# The primitive inputs to the prim_ready flop, in full
report_checks -path_delay max -scenes func_slow -from [get_ports {prim_valid prim_data*}] -to [get_cells u_core.u_prim_in.ready_q*] \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt
report_checks -path_delay max -scenes func_slow -path_group clk_core \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt

set worst [get_property [lindex [find_timing_paths -path_delay max -scenes func_slow -path_group clk_core -group_path_count 1] 0] slack]
# One spare gate in each class
# The worst end of each class gets the nearest cluster's spare NAND2 ahead of
# its pin in this session only, with the gate's other input held at 1, and
# both slacks are read on placement-estimated wires, so the difference is
# what one spare gate and its detour cost there.
set block [ord::get_db_block]
set spares [spare_nand_gates]
set class_end {}
set sram_ends {}
foreach path [find_timing_paths -path_delay max -scenes func_slow -path_group clk_core -group_path_count 100000 -endpoint_path_count 1] {
  set name [path_class $classes [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {![dict exists $class_end $name]} {
    dict set class_end $name [get_full_name [get_property $path endpoint]]
  }
  if {$name eq "SRAM read" && [get_property $path slack] < $::env(SPARE_TRIAL_SLACK)} {
    lappend sram_ends [get_full_name [get_property $path endpoint]]
  }
}
proc end_slack {pin} {
  get_property [lindex [find_timing_paths -path_delay max -scenes func_slow -to [get_pins $pin] -group_path_count 1] 0] slack
}

# Slack of an end before and with the nearest spare NAND2 ahead of its pin,
# as {before after detour_um spare}
proc spare_trial {pin_name} {
  global spares block
  set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
  set before [end_slack $pin]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [nearest_spare_gate $spares {*}[[$iterm getInst] getLocation]] best best_distance
  set net [$iterm getNet]
  set tie_net [[$best findITerm A] getNet]
  foreach held [list $net $tie_net] {
    $held setDoNotTouch 0
  }
  $best setDoNotTouch 0
  set spare_net [odb::dbNet_create $block spare_trial_net]
  $iterm disconnect
  [$best findITerm A] disconnect
  [$best findITerm B] disconnect
  [$best findITerm Y] connect $spare_net
  [$best findITerm A] connect $net
  $iterm connect $spare_net
  set_case_analysis 1 [get_pins [$best getName]/B]
  estimate_parasitics -placement
  set after [end_slack $pin]
  unset_case_analysis [get_pins [$best getName]/B]
  $iterm disconnect
  [$best findITerm Y] disconnect
  [$best findITerm A] disconnect
  $iterm connect $net
  [$best findITerm A] connect $tie_net
  [$best findITerm B] connect $tie_net
  odb::dbNet_destroy $spare_net
  estimate_parasitics -placement
  list $before $after [expr {2.0 * $best_distance / [$block getDbUnitsPerMicron]}] [$best getName]
}

set report [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt a]
estimate_parasitics -placement
puts $report [format "\n%-28s %10s %10s %8s %8s  %-20s %s" class slack_ps with_spare cost_ps detour_um spare end]
foreach {name starts ends} $classes {
  if {![dict exists $class_end $name]} continue
  set pin_name [dict get $class_end $name]
  lassign [spare_trial $pin_name] before after detour spare
  puts $report [format "%-28s %10.1f %10.1f %8.1f %8.1f  %-20s %s" $name $before $after [expr {$before - $after}] \
    $detour $spare $pin_name]
}

# Every SRAM read end under SPARE_TRIAL_SLACK, which is above the largest
# spare cost measured, gets the trial too, since a change may land at any
# of them and the class's worst end need not be the one furthest from a
# cluster
puts $report [format "\nSRAM read ends under %s ps: %d" $::env(SPARE_TRIAL_SLACK) [llength $sram_ends]]
set lowest ""
foreach pin_name $sram_ends {
  lassign [spare_trial $pin_name] before after detour spare
  puts $report [format "%-28s %10.1f %10.1f %8.1f %8.1f  %-20s %s" "SRAM read end" $before $after [expr {$before - $after}] \
    $detour $spare $pin_name]
  if {$lowest eq "" || $after < $lowest} {
    set lowest $after
  }
}
if {$lowest ne ""} {
  puts $report [format "SRAM read ends with a spare gate: lowest slack %.1f ps" $lowest]
}
close $report

puts [format "report_grade_timing: clk_core worst setup %.1f ps at %s ps, %d hold cells on the prim_ready decode" $worst $period [dict size $hold_cells]]

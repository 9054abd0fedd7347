# Setup of a routed layout at SS under the bounds of speed grade 1250
#
# The constraints are the functional ones with the clk_core period and the
# three crossing bounds that follow it set to 800 ps. This is a report for
# the grade's closure, not a check: the layout of this release is built for
# 0.889 ns.

set stage_input $::env(STAGE_INPUT)
set sdc $::env(SDC_FUNC)

# The derived constraints must hold the grade's period and bounds
set channel [open $sdc]
set text [read $channel]
close $channel
set bounds [regexp -all -line {^set_max_delay 800 } $text]
if {![regexp -line {^create_clock -name clk_core -period 800 } $text] || $bounds != 3} {
  error "report_grade_timing: $sdc must set clk_core to 800 ps and three bounds to 800 ps, found $bounds bounds"
}
if {[regexp -line {^(create_clock -name clk_core|set_max_delay) 889 } $text]} {
  error "report_grade_timing: $sdc still holds a bound of 889 ps"
}

set ::env(CHECK_CORNER) slow
source $::env(FLOW_DIR)/read_corner.tcl

set report [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt w]
puts $report "Setup at SS with clk_core at 800 ps, parasitics $wires"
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

# Worst clk_core endpoints
puts $report "\nworst clk_core endpoints"
foreach path [find_timing_paths -path_delay max -scenes func_slow -path_group clk_core -group_path_count 25 -endpoint_path_count 1] {
  puts $report [format "%8.1f  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# The primitive inputs to the prim_ready flop, in full
report_checks -path_delay max -scenes func_slow -from [get_ports {prim_valid prim_data*}] \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt
report_checks -path_delay max -scenes func_slow -path_group clk_core \
  -format full_clock_expanded -fields {fanout cap slew} -digits 1 >> $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt

set worst [get_property [lindex [find_timing_paths -path_delay max -scenes func_slow -path_group clk_core -group_path_count 1] 0] slack]
puts [format "report_grade_timing: clk_core worst setup %.1f ps at 0.800 ns" $worst]

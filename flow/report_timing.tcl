# Timing, area and utilization summary of a stage, written to $report.*

proc path_levels {path} {
  set levels 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr levels
    }
  }
  return $levels
}

set summary [open $report.summary.rpt w]
puts $summary [format "%-12s %10s %12s %8s" group worst_ps tns_ps failing]
foreach group {clk_core clk_fab pclk {path delay}} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 1 -endpoint_path_count 1] {
    set worst [get_property $path slack]
  }
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay max -path_group [list $group] -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set slack [get_property $path slack]
    set total [expr {$total + $slack}]
    incr failing
  }
  if {$worst eq ""} {
    puts $summary [format "%-12s %10s %12s %8s" [string map {" " _} $group] - - -]
  } else {
    puts $summary [format "%-12s %10.1f %12.1f %8d" [string map {" " _} $group] $worst $total $failing]
  }
}

puts $summary "\nworst clk_core paths"
puts $summary [format "%8s %6s  %s" slack_ps levels "startpoint -> endpoint"]
foreach path [find_timing_paths -path_delay max -path_group clk_core -group_path_count 20 -endpoint_path_count 1] {
  puts $summary [format "%8.1f %6d  %s -> %s" [get_property $path slack] [path_levels $path] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
set spares 0
set flops 0
set scan_flops 0
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    set name [$master getName]
    if {[string match TAPCELL* $name]} {
      incr taps
      continue
    }
    if {[string match spare_* [$inst getName]]} {
      incr spares
      continue
    }
    incr cells
    if {[string match SDFH* $name] || [string match DFF* $name]} { incr flops }
    if {[string match SDFH* $name]} { incr scan_flops }
    if {[string match ICG* $name]} { incr gates }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts $summary "\ncells $cells (flops $flops, scan $scan_flops, clock gates $gates), taps $taps, spares $spares"
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary

report_checks -path_delay max -path_group clk_core -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout slew cap} -digits 1 > $report.paths.rpt
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report.paths.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $report.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

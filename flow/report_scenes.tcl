# Setup and hold of every scene, area and cell mix, written to $report.*

set summary [open $report.summary.rpt w]
puts $summary [format "%-12s %-10s %10s %12s %8s %10s %8s" scene group setup_ps tns_ps failing hold_ps failing]
foreach scene [lmap item [get_scenes] {get_name $item}] {
  set_scene $scene
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set setup [find_timing_paths -path_delay max -scenes $scene -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths -path_delay max -scenes $scene -path_group $clock -group_path_count 1]
    set hold [find_timing_paths -path_delay min -scenes $scene -path_group $clock -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst_hold [find_timing_paths -path_delay min -scenes $scene -path_group $clock -group_path_count 1]
    if {![llength $worst]} continue
    set tns 0.0
    foreach path $setup {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set hold_slack [expr {[llength $worst_hold] ? [get_property [lindex $worst_hold 0] slack] : "nan"}]
    puts $summary [format "%-12s %-10s %10.1f %12.1f %8d %10.1f %8d" $scene $clock \
      [get_property [lindex $worst 0] slack] $tns [llength $setup] $hold_slack [llength $hold]]
  }
}
set_scene func_slow

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set hold_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set name [$master getName]
  if {[string match FILLER* $name] || [string match DECAP* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
  if {[string match hold* [$inst getName]] || [string match HB* $name]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
puts $summary ""
puts $summary [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "hold_area_um2 %.1f (%.1f%%)" $hold_area [expr {100 * $hold_area / $cell_area}]]
puts $summary [format "utilization_pct %.1f" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
close $summary

foreach scene [lmap item [get_scenes] {get_name $item}] {
  report_checks -path_delay max -scenes $scene -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report.$scene.setup.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 3 -digits 1 > $report.$scene.hold.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt

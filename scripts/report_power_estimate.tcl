# Standard-cell power of a routed database at TT by cell class, an estimate

set stage_input $::env(STAGE_INPUT)
set ::env(CHECK_CORNER) typical
source $::env(FLOW_DIR)/read_corner.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

# Activity
# Every input but the clocks toggles POWER_INPUT_ACTIVITY times a clock
# period, and the clocks keep their own activity from their waveforms
set_mode func
set_power_activity -input -activity $::env(POWER_INPUT_ACTIVITY)

set block [ord::get_db_block]
lassign [clock_network] clock_nets clock_cells
set clock {}
foreach inst $clock_cells {
  dict set clock [$inst getName] 1
}

# Classes
# The same as those of the sign-off power breakdown, with the ties among the
# data buffers and inverters
set classes {
  clock "clock buffers, inverters and muxes"
  gate "clock gates"
  register "registers"
  data "data gates"
  buffer "data buffers, inverters and ties"
  hold "hold-fix cells"
  spare "spare cells"
  physical "tap and fill cells"
}
set scene [sta::find_scene func_typical]
set sums {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} continue
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $cell]} {
    set class physical
  } elseif {[string match spare_* $name]} {
    set class spare
  } elseif {[regexp {^(hold[0-9]+|eco_hold)} $name]} {
    set class hold
  } elseif {[string match ICG* $cell]} {
    set class gate
  } elseif {[dict exists $clock $name]} {
    set class clock
  } elseif {[$master isSequential]} {
    set class register
  } elseif {[regexp {^(BUF|INV|CKINV|HB|TIE)} $cell]} {
    set class buffer
  } else {
    set class data
  }
  lassign [sta::instance_power [sta::db_inst_to_sta $inst] $scene] internal switching leakage total
  dict incr count $class
  foreach {key value} [list internal $internal switching $switching leakage $leakage total $total] {
    dict set sums $class $key [expr {([dict exists $sums $class $key] ? [dict get $sums $class $key] : 0.0) + $value}]
  }
}

set report [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt w]
puts $report "Standard-cell power at TT of [file tail $stage_input], func mode ($::env(SDC_FUNC)), extracted wires,"
puts $report "input activity $::env(POWER_INPUT_ACTIVITY) a clock period and the clocks' own: an estimate, not the sign-off figure"
puts $report [format "\n%-36s %7s %14s %14s %14s %12s" class cells internal_mw switching_mw leakage_mw total_mw]
set all {internal 0.0 switching 0.0 leakage 0.0 total 0.0}
set all_count 0
foreach {class text} $classes {
  if {![dict exists $sums $class]} continue
  set row [dict get $sums $class]
  puts $report [format "%-36s %7d %14.4f %14.4f %14.4f %12.4f" $text [dict get $count $class] \
    {*}[lmap key {internal switching leakage total} {expr {1e3 * [dict get $row $key]}}]]
  foreach key {internal switching leakage total} {
    dict set all $key [expr {[dict get $all $key] + [dict get $row $key]}]
  }
  incr all_count [dict get $count $class]
}
puts $report [format "%-36s %7d %14.4f %14.4f %14.4f %12.4f" "standard cells" $all_count \
  {*}[lmap key {internal switching leakage total} {expr {1e3 * [dict get $all $key]}}]]
puts $report "\nThe timer's own groups:"
close $report
report_power -scene func_typical -digits 4 >> $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt

set data [dict get $sums data total]
set buffer [dict get $sums buffer total]
puts [format "report_power_estimate: standard cells %.4f mW, data gates %.4f mW, data buffers %.4f mW" \
  [expr {1e3 * [dict get $all total]}] [expr {1e3 * $data}] [expr {1e3 * $buffer}]]

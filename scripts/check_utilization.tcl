# Core utilization against its target and the SLVT share of cells
#
# Utilization counts placed cells, taps and macros over the core, as the
# sign-off run does, and leaves fillers out. Cells for the SLVT share are all
# but taps and fillers.

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fill_masters $::env(FILL_CELLS)
set used_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $fill_masters} continue
  set used_area [expr {$used_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock] || $name eq $::env(TAP_CELL)} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100 * $used_area / $core_area}]
set share [expr {100.0 * $slvt / $cells}]

set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
set failures 0
puts [format "utilization %.2f%% of %.1f um2, target %s%% within %s points" $utilization $core_area $target $tolerance]
if {abs($utilization - $target) > $tolerance} {
  puts [format "FAIL utilization %.2f%% is more than %s points from %s%%" $utilization $tolerance $target]
  incr failures
}
puts [format "SLVT %d of %d cells, %.2f%%, limit %s%%" $slvt $cells $share $::env(SLVT_LIMIT)]
if {$share > $::env(SLVT_LIMIT)} {
  puts [format "FAIL SLVT share %.2f%% over %s%%" $share $::env(SLVT_LIMIT)]
  incr failures
}

if {$failures} {
  error "check_utilization: $failures failures"
}
puts "check_utilization: utilization and SLVT share within limits"

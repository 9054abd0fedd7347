# Stage check for CI: constraints that match nothing, unconstrained endpoints,
# illegal macros and unconnected supplies, on one mode's SDC

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

set failures {}
proc fail {text} {
  global failures
  lappend failures $text
  puts "FAIL $text"
}

# Constraints
set sdc $::env(MODE_SDC)
with_output_to_variable messages {read_sdc $sdc}
foreach line [split $messages \n] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    fail "$sdc: $line"
  }
}

# Endpoints
# The timer lists endpoints that no clock reaches, also those that a
# set_max_delay alone bounds. Only an endpoint without any timed path fails.
# The SI pin at the head of each chain reads scan_in, which has a budget in
# scan_shift only, so it is left to that mode.
estimate_parasitics -placement
with_output_to_variable listing {check_setup -unconstrained_endpoints -verbose}
set unconstrained 0
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} continue
  set pins [get_pins -quiet $name]
  if {[llength $pins] && [string match */SI $name]} {
    set starts [lmap start [get_fanin -to $pins -flat -startpoints_only] {get_full_name $start}]
    if {[llength $starts] == 1 && [string match {scan_in*} [lindex $starts 0]]} continue
  }
  if {![llength $pins]} {
    set pins [get_ports -quiet $name]
  }
  if {[llength $pins] && [llength [find_timing_paths -path_delay max -to $pins -group_path_count 1]]} continue
  incr unconstrained
  if {$unconstrained <= 20} {
    fail "unconstrained endpoint $name"
  }
}
if {$unconstrained > 20} {
  fail "[expr {$unconstrained - 20}] more unconstrained endpoints"
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name is turned ([$inst getOrient])"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
        && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
      fail "macro $name overlaps $other"
    }
  }
  lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Supplies
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
      if {$open <= 20} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
# Cells are not on their rows before detailed placement, so the grid is
# checked alone and the cells by their supply nets above.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    fail "power grid of $net: $message"
  }
}

if {[llength $failures]} {
  error "check_stage: [llength $failures] failures on $sdc"
}
puts "check_stage: $sdc passes"

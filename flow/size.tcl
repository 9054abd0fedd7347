# Downsizing of data gates and buffers on the routed layout where timing
# allows, then a route of the nets whose pins changed

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read_scenes.tcl
set ::clock_tree_built 1
read_modes
source $::env(FLOW_DIR)/clock_nets.tcl
source $::env(FLOW_DIR)/kept_cells.tcl
keep_clock_network
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_TRUNK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Release grade
# clk_core at 0.889 ns is timed as a mode of its own, for the report only
set_mode func_1125
define_scene func_1125_slow -mode func_1125 -liberty [concat $slow_libs $::env(MACRO_LIBS)]
read_sdc -mode func_1125 $::env(SDC_FUNC_1125)
set_propagated_clock [all_clocks]
set_mode func

set setup_floor [expr {$::env(SIZE_SETUP_MARGIN) + $::env(SIZE_GUARD)}]
set hold_floor [expr {$::env(SIZE_HOLD_MARGIN) + $::env(SIZE_GUARD)}]
# A slack counts as worse only by more than the last digit that the timer
# prints (ps)
set resolution 0.001
set report_file $::env(REPORT_DIR)/size.rpt

# Worst slack of every end of a scene, as name -> {slack pin}
proc endpoint_slacks {scene delay} {
  set slacks {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    set end [get_full_name $pin]
    set slack [get_property $path slack]
    if {![dict exists $slacks $end] || $slack < [lindex [dict get $slacks $end] 0]} {
      dict set slacks $end [list $slack $pin]
    }
  }
  return $slacks
}

proc electrical_faults {file} {
  set channel [open $file]
  set faults {}
  set kind ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^(max slew|max capacitance|max fanout)} $line -> kind]} continue
    if {[regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      dict set faults "$kind $pin" 1
    }
  }
  close $channel
  return $faults
}

# Worst slack of each reported scene, over all groups and for clk_core
proc worst_slacks {} {
  set worst {}
  foreach {scene delay} {func_slow max func_1125_slow max func_fast min shift_fast min} {
    set all 1e30
    set core 1e30
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
      set slack [get_property $path slack]
      set all [expr {min($all, $slack)}]
      set clock [get_property $path endpoint_clock]
      if {$clock ne "" && [get_name $clock] eq "clk_core"} {
        set core [expr {min($core, $slack)}]
      }
    }
    dict set worst $scene [list $all $core]
  }
  return $worst
}

proc cell_area {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  return $area
}

proc output_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  return $pins
}

proc load_outputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend pins {*}[output_pins [$load getInst]]
      }
    }
  }
  return $pins
}

# A trial fails on the first rule it breaks: setup or hold under its floor
# through the cell, its loads or the drivers of its inputs, an end that was
# under a floor and is now worse, or a new limit violation. The loads count
# because the timer carries the worst slew at a pin to every path through
# it, so a slower cell slows its neighbours' paths too.
proc trial_rule {inst drivers} {
  foreach pin [concat [output_pins $inst] [load_outputs $inst] $drivers] {
    if {[get_property $pin slack_max] < $::setup_floor} {
      return setup
    }
  }
  foreach pin $drivers {
    if {[get_property $pin slack_min] < $::hold_floor} {
      return hold_slack
    }
  }
  foreach {pin slack} $::tight_setup {
    if {[get_property $pin slack_max] < $slack - $::resolution} {
      return setup
    }
  }
  foreach {pin slack} $::tight_hold {
    if {[get_property $pin slack_min] < $slack - $::resolution} {
      return hold_slack
    }
  }
  if {[violation_count] > $::violations} {
    return electrical
  }
  return ""
}

proc violation_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}
}

# Wires as lists of their decoded steps, so that a net can get its own wire
# back exactly. Step codes are those of the wire decoder: 0 to 3 start a
# path, 4 and 5 are points, 6 and 7 vias, 8 a rectangle, 9 and 10 pin
# connections, 11 a routing rule and 12 the end.
proc wire_steps {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set steps {}
  set op [$decoder next]
  while {$op != 12} {
    switch $op {
      0 - 1 - 2 - 3 {
        set step [list $op [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]
        if {[$decoder peek] == 11} {
          $decoder next
          lappend step [$decoder getRule]
        }
      }
      4 { set step [list $op [$decoder getJunctionId] {*}[$decoder getPoint]] }
      5 { set step [list $op [$decoder getJunctionId] {*}[$decoder getPoint_ext]] }
      6 { set step [list $op [$decoder getJunctionId] [$decoder getVia]] }
      7 { set step [list $op [$decoder getJunctionId] [$decoder getTechVia]] }
      8 { set step [list $op [$decoder getJunctionId] {*}[$decoder getRect]] }
      9 { set step [list $op [$decoder getITerm]] }
      10 { set step [list $op [$decoder getBTerm]] }
      default { error "size: wire step $op of [[$wire getNet] getName]" }
    }
    lappend steps $step
    set op [$decoder next]
  }
  return $steps
}

proc build_wire {net steps} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  foreach step $steps {
    set args [lassign $step op]
    switch $op {
      0 { $encoder newPath {*}[lrange $args 0 1] {*}[lrange $args 3 end] }
      1 { $encoder newPath [dict get $junctions [lindex $args 2]] [lindex $args 1] {*}[lrange $args 3 end] }
      2 { $encoder newPathShort [dict get $junctions [lindex $args 2]] {*}[lrange $args 0 1] {*}[lrange $args 3 end] }
      3 { $encoder newPathVirtualWire [dict get $junctions [lindex $args 2]] {*}[lrange $args 0 1] {*}[lrange $args 3 end] }
      4 - 5 { dict set junctions [lindex $args 0] [$encoder addPoint {*}[lrange $args 1 end]] }
      6 { dict set junctions [lindex $args 0] [$encoder addVia [lindex $args 1]] }
      7 { dict set junctions [lindex $args 0] [$encoder addTechVia [lindex $args 1]] }
      8 { dict set junctions [lindex $args 0] [$encoder addRect {*}[lrange $args 1 end]] }
      9 { $encoder addITerm [lindex $args 0] }
      10 { $encoder addBTerm [lindex $args 0] }
    }
  }
  $encoder end
}

# Wire segments of a net as {routing_level x0 y0 x1 y1}
proc net_boxes {net} {
  set boxes {}
  if {[$net getWire] eq "NULL"} {
    return $boxes
  }
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    set box [$shape getBox]
    lappend boxes [list [[$shape getTechLayer] getRoutingLevel] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

# The router is free to move other nets to make way, whatever their wire
# type, so the nets that must keep their wires are made special wiring for
# the route, as in ECO 1, and get their own wires back after it.
proc hold_nets {nets} {
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set held {}
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire [odb::dbSWire_create $net ROUTED]
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
      $wire detach
    }
    $net setSpecial
    lappend held $net $wire
  }
  return $held
}

proc release_nets {held} {
  foreach {net wire} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {$wire ne "NULL"} {
      $wire attach $net
    }
  }
}

proc wire_caps {} {
  set scene [sta::find_scene func_slow]
  set caps {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set caps [$net getName] [sta::Net_wire_capacitance [sta::db_net_to_sta $net] $scene max]
  }
  return $caps
}

# Nets of the worst path to an end with its launch and capture clock paths,
# and the nets that feed the cells of the data path up to three cells back.
# The timer carries the worst slew at a pin to every path through it, so a
# slower edge on a side input reaches the path too.
proc path_nets {pin scene delay} {
  set block [ord::get_db_block]
  with_output_to_variable text \
    [list report_checks -path_delay $delay -scenes $scene -to $pin -format full_clock_expanded -digits 1]
  set nets {}
  set cells {}
  foreach line [split $text \n] {
    if {![regexp {\s(\S+/\S+) \(\S+\)$} $line -> name]} continue
    set split [string last / $name]
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $name 0 [expr {$split - 1}]]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict set nets [[$iterm getNet] getName] 1
    lappend cells $inst
  }
  set feeding {}
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach inst [lsort -unique $cells] {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || [dict exists $feeding [$net getName]]} continue
        dict set feeding [$net getName] 1
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
          lappend next [$driver getInst]
        }
      }
    }
    set cells $next
  }
  list [dict keys $nets] [dict keys $feeding]
}

# Whether a box on a routing level comes near a box of the grid within two
# levels up or down, which is as far as the extraction was seen to reach
proc near_boxes {grid bin level x0 y0 x1 y1} {
  for {set other_level [expr {$level - 2}]} {$other_level <= $level + 2} {incr other_level} {
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
      for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
        if {![dict exists $grid "$other_level $x $y"]} continue
        foreach box [dict get $grid "$other_level $x $y"] {
          lassign $box level bx0 by0 bx1 by1
          if {$bx1 >= $x0 && $bx0 <= $x1 && $by1 >= $y0 && $by0 <= $y1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Ends that break a rule, as {end scene delay pin slack was}
proc rule_breaks {before} {
  set breaks {}
  foreach {scene delay margin} [list func_slow max $::env(SIZE_SETUP_MARGIN) func_fast min $::env(SIZE_HOLD_MARGIN) \
      shift_fast min $::env(SIZE_HOLD_MARGIN)] {
    set after [endpoint_slacks $scene $delay]
    dict for {end slack} [dict get $before $scene] {
      if {![dict exists $after $end]} {
        lappend breaks [list $end $scene $delay "" "" $slack]
        continue
      }
      lassign [dict get $after $end] now pin
      if {$now < min($slack, $margin) - $::resolution} {
        lappend breaks [list $end $scene $delay $pin $now $slack]
      }
    }
  }
  return $breaks
}

# Timing before
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set report $::env(REPORT_DIR)/size_before
source $::env(FLOW_DIR)/report_scenes.tcl
set before {}
foreach {scene delay} {func_slow max func_fast min shift_fast min} {
  set slacks {}
  dict for {end value} [endpoint_slacks $scene $delay] {
    dict set slacks $end [lindex $value 0]
  }
  dict set before $scene $slacks
}
set before_caps [wire_caps]

# Nets of tight paths, which the route holds
set tight_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] {
    set pin [sta::db_to_sta_pin $iterm]
    if {[get_property $pin slack_max] < $setup_floor || [get_property $pin slack_min] < $hold_floor} {
      lappend tight_nets [$net getName]
      break
    }
  }
}
set before_faults [electrical_faults $report.electrical.rpt]
set before_worst [worst_slacks]
set before_area [cell_area]

# Cells and places before, for the read-back check
set block [ord::get_db_block]
set db [ord::get_db]
set places {}
set channel [open $::env(REPORT_DIR)/size_input.cells w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|DECAP)} $master]} continue
  set place [concat [$inst getLocation] [$inst getOrient]]
  dict set places [$inst getName] $place
  puts $channel "[$inst getName] $master $place"
}
close $channel

# Candidates
# Every rule of a trial must already hold before it, since the route will
# move the wires of the drivers' nets too.
set kept [kept_cells]
set violations [violation_count]
set tight_setup {}
set tight_hold {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $setup_floor] {
  set pin [get_property $path endpoint]
  dict set tight_setup $pin [get_property $pin slack_max]
}
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_floor] {
  set pin [get_property $path endpoint]
  dict set tight_hold $pin [get_property $pin slack_min]
}
puts "size: [dict size $tight_setup] setup ends and [dict size $tight_hold] hold ends under their floors"
set refused {}
set candidates {}
set options {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master_name]} continue
  set kind [expr {[dict exists $kept $name] ? [dict get $kept $name] : ""}]
  if {$kind ni {spare clock} && ([$master isBlock] || [$master isSequential] || [string match TIE* $master_name])} {
    set kind register
  }
  if {$kind ne ""} {
    dict incr refused $kind
    continue
  }

  set outputs [output_pins $inst]
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "NULL"} {
        lappend drivers [sta::db_to_sta_pin $driver]
      }
    }
  }
  set worst [tcl::mathfunc::min 1e30 {*}[lmap pin $outputs {get_property $pin slack_max}]]
  if {$worst > 1e20} {
    dict incr refused untimed
    continue
  }
  if {![dict exists $options $master_name]} {
    dict set options $master_name [narrower_cells $master_name]
  }
  if {![llength [dict get $options $master_name]]} {
    dict incr refused smallest
    continue
  }
  set rule [trial_rule $inst $drivers]
  if {$rule ne ""} {
    dict incr refused $rule
    continue
  }
  set narrowest [$db findMaster [lindex [dict get $options $master_name] 0]]
  lappend candidates [list $inst $master_name [expr {[$master getWidth] - [$narrowest getWidth]}] $drivers]
}
puts "size: [llength $candidates] candidates"

# Trials
# Widest saving first, and for each cell its narrowest size first. The rule
# that refuses the last size tried is the cell's.
set resized {}
foreach candidate [lsort -integer -decreasing -index 2 $candidates] {
  lassign $candidate inst master_name saving drivers
  set cell [sta::db_inst_to_sta $inst]
  set rule ""
  foreach option [dict get $options $master_name] {
    replace_cell $cell $option
    set rule [trial_rule $inst $drivers]
    if {$rule eq ""} break
  }
  if {$rule eq ""} {
    lappend resized [list $inst $master_name $option]
  } else {
    replace_cell $cell $master_name
    dict incr refused $rule
  }
}
puts "size: [llength $resized] cells resized"

# Route
# Only the router's detailed step runs, from the wires that stand, with clock
# nets, the nets of tight paths and the nets given their own wires back held.
# An incremental global route takes the wires off every net whose pins
# moved, and in a trial that way one resized path lost 77 ps.
#
# A route can still make worse a path that no resized cell is on, since a new
# wire beside a net adds to its capacitance. After each round the nets of the
# worst paths to the ends that break a rule, clock paths included, are
# compared with the input's extraction. Every resized cell with a new wire
# within SIZE_REACH of one whose capacitance moved, or on a net that feeds
# those paths, is taken back, its nets get their own wires back, and the
# route runs again. A net that the router moved with no resized cell on it
# gets its own wire back in the same way.
remove_fillers
set block [ord::get_db_block]
set originals {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    dict set originals [$net getName] [wire_steps [$net getWire]]
  }
}
set original_boxes {}
set net_cells {}
set sizes {}
foreach change $resized {
  lassign $change inst old new
  dict set sizes [$inst getName] $change
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $original_boxes $name]} {
      set boxes {}
      foreach box [net_boxes $net] {
        dict set boxes $box 1
      }
      dict set original_boxes $name $boxes
    }
    dict lappend net_cells $name [$inst getName]
  }
}
set changed_nets [dict map {name boxes} $original_boxes {expr 1}]

lassign [clock_network] clock_nets clock_cells
set clock_names [lmap net $clock_nets {$net getName}]
set keep_names [lsort -unique [concat $clock_names $tight_nets]]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SIZE_REACH) * $dbu)}]
set restored {}
set round 0
while {1} {
  incr round
  set holding {}
  foreach name [concat $keep_names $restored] {
    if {![dict exists $changed_nets $name]} {
      lappend holding [$block findNet $name]
    }
  }
  set held [hold_nets $holding]
  detailed_route -output_drc $::env(REPORT_DIR)/size_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
  release_nets $held
  set held_names {}
  foreach net $holding {
    dict set held_names [$net getName] 1
  }
  set moved {}
  dict for {name steps} $originals {
    if {[dict exists $changed_nets $name] || [dict exists $held_names $name]} continue
    if {[wire_steps [[$block findNet $name] getWire]] ne $steps} {
      dict set moved $name 1
    }
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

  set breaks [rule_breaks $before]
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/size_round.electrical.rpt
  set new_faults [lmap fault [dict keys [electrical_faults $::env(REPORT_DIR)/size_round.electrical.rpt]] {
    expr {[dict exists $before_faults $fault] ? [continue] : $fault}
  }]
  puts "size: route round $round, [dict size $sizes] cells resized, [dict size $moved] other nets moved,\
    [llength $breaks] ends and [llength $new_faults] limit checks break a rule"
  if {(![llength $breaks] && ![llength $new_faults]) || $round >= $::env(SIZE_ROUTE_ROUNDS)} break

  # Nets of those paths whose wire capacitance moved by more than 0.1 aF
  set sensitive {}
  set upstream {}
  foreach item $breaks {
    lassign $item end scene delay pin
    if {$pin ne ""} {
      lassign [path_nets $pin $scene $delay] nets feeding
      foreach name $nets {
        dict set sensitive $name 1
      }
      foreach name $feeding {
        dict set upstream $name 1
      }
    }
  }
  foreach fault $new_faults {
    set iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} [lindex $fault end]]]]
    dict set sensitive [[$iterm getNet] getName] 1
  }
  set caps [wire_caps]
  foreach name [dict keys $sensitive] {
    if {abs([dict get $caps $name] - [dict get $before_caps $name]) < 1e-19} {
      dict unset sensitive $name
    }
  }
  set bin 2000
  set grid {}
  foreach name [dict keys $sensitive] {
    foreach box [net_boxes [$block findNet $name]] {
      lassign $box level x0 y0 x1 y1
      for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
          dict lappend grid "$level $x $y" $box
        }
      }
    }
  }
  set culprits {}
  foreach name [concat [dict keys $changed_nets] [dict keys $moved]] {
    if {[dict exists $sensitive $name] || [dict exists $upstream $name]} {
      lappend culprits $name
      continue
    }
    foreach box [net_boxes [$block findNet $name]] {
      if {[dict exists $original_boxes $name $box]} continue
      lassign $box level x0 y0 x1 y1
      if {[near_boxes $grid $bin $level [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]]} {
        lappend culprits $name
        break
      }
    }
  }
  if {![llength $culprits]} break

  # Take back the cells on them, and give every net that moved and needs
  # no other wire its own wire back
  remove_fillers
  set reverted {}
  foreach name $culprits {
    if {[dict exists $moved $name]} {
      build_wire [$block findNet $name] [dict get $originals $name]
      lappend restored $name
      continue
    }
    foreach inst_name [dict get $net_cells $name] {
      if {![dict exists $sizes $inst_name]} continue
      lassign [dict get $sizes $inst_name] inst old new
      replace_cell [sta::db_inst_to_sta $inst] $old
      dict unset sizes $inst_name
      dict incr refused route
      lappend reverted $inst
    }
  }
  foreach inst $reverted {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $changed_nets [$net getName]]} continue
      set name [$net getName]
      set left 0
      foreach cell [dict get $net_cells $name] {
        incr left [dict exists $sizes $cell]
      }
      if {$left} continue
      build_wire $net [dict get $originals $name]
      dict unset changed_nets $name
      lappend restored $name
    }
  }
  puts "size: round $round took back [llength $reverted] cells on [llength $culprits] nets"
}
set resized [dict values $sizes]
check_placement -verbose

# Read-back
# The router's own count of what is left, every cell where it stood, and
# timing and limits on the last extraction against the rules
set faults {}
foreach item $breaks {
  lassign $item end scene delay pin now was
  if {$pin eq ""} {
    lappend faults "$scene $end is no longer timed"
  } else {
    lappend faults [format "%s %s at %s %.3f ps, was %.3f ps" $scene [expr {$delay eq "max" ? "setup" : "hold"}] $end $now $was]
  }
}
foreach fault $new_faults {
  lappend faults "new $fault violation"
}

detailed_route -check_only -output_drc $::env(REPORT_DIR)/size_drc_check.rpt
set channel [open $::env(REPORT_DIR)/size_drc_check.rpt]
set drc_count [regexp -all {violation type} [read $channel]]
close $channel
if {$drc_count} {
  lappend faults "$drc_count router violations left"
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  if {![dict exists $places $name]} {
    lappend faults "cell $name is new"
  } elseif {[concat [$inst getLocation] [$inst getOrient]] ne [dict get $places $name]} {
    lappend faults "cell $name moved from [dict get $places $name]"
  }
}

foreach fault $faults {
  puts "FAIL: $fault"
}
if {[llength $faults]} {
  error "size: [llength $faults] faults after $round route rounds, no database written"
}
write_db $::env(STAGE_OUTPUT)
set report $::env(REPORT_DIR)/size
source $::env(FLOW_DIR)/report_scenes.tcl

# Report
set after_worst [worst_slacks]
set after_area [cell_area]
set by_master {}
set resized_before 0.0
set resized_after 0.0
set dbu [$block getDbUnitsPerMicron]
foreach change $resized {
  lassign $change inst old new
  dict incr by_master "$old $new"
  foreach {master sum} [list [$db findMaster $old] resized_before [$db findMaster $new] resized_after] {
    set $sum [expr {[set $sum] + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
}

set channel [open $report_file w]
puts $channel "Downsizing on [file tail $stage_input]: setup floor $setup_floor ps at 0.800 ns (SS), hold floor $hold_floor ps at FF"
puts $channel "\nResized cells"
puts $channel [format "%-26s %-26s %6s" from to cells]
foreach {pair count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
  puts $channel [format "%-26s %-26s %6d" {*}$pair $count]
}
puts $channel [format "%-53s %6d" total [llength $resized]]

puts $channel "\nCells left as they are, by the first rule that keeps them"
set rules {
  spare "spare cell"
  clock "clock network"
  register "register, macro or tie cell"
  constant "on a net held constant by case analysis"
  port "port buffer or on a port net"
  hold "hold-fix cell"
  untimed "on no timed path"
  smallest "no narrower cell of the same function and threshold voltage"
  setup "setup floor"
  hold_slack "hold floor"
  electrical "new slew, capacitance or fanout violation"
  route "taken back after the route, beside a net it disturbed"
}
foreach {rule text} $rules {
  puts $channel [format "%-62s %6d" $text [expr {[dict exists $refused $rule] ? [dict get $refused $rule] : 0}]]
}

puts $channel "\nArea (um2)"
puts $channel [format "%-30s %10s %10s" "" before after]
puts $channel [format "%-30s %10.1f %10.1f" "standard cells" $before_area $after_area]
puts $channel [format "%-30s %10.1f %10.1f" "resized cells" $resized_before $resized_after]

puts $channel "\nWorst slack (ps)"
puts $channel [format "%-30s %10s %10s %14s %14s" "" before after "clk_core before" "clk_core after"]
foreach {scene text} {func_slow "setup SS, 0.800 ns" func_1125_slow "setup SS, 0.889 ns" func_fast "hold FF, func" shift_fast "hold FF, scan_shift"} {
  lassign [dict get $before_worst $scene] before_all before_core
  lassign [dict get $after_worst $scene] after_all after_core
  puts $channel [format "%-30s %10.1f %10.1f %14s %14s" $text $before_all $after_all \
    [expr {$before_core < 1e20 ? [format %.1f $before_core] : "-"}] [expr {$after_core < 1e20 ? [format %.1f $after_core] : "-"}]]
}
puts $channel [format "\nEnds compared with the input, none of them breaking a rule: %d setup (func_slow), %d hold (func_fast), %d hold (shift_fast)" \
  {*}[lmap scene {func_slow func_fast shift_fast} {dict size [dict get $before $scene]}]]
puts $channel "[dict size $changed_nets] nets routed again in $round rounds, $drc_count router violations"
close $channel
puts "size: [llength $resized] cells resized, [dict size $changed_nets] nets routed again"

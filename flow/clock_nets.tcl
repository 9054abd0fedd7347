# Clock network queries shared by the tree and balance steps

proc port_center {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "clock_nets: no port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Moves a cell onto the core edge nearest a port; legalization follows later
proc place_beside_port {inst_name port} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "clock_nets: no instance $inst_name"
  }
  lassign [port_center $port] x y
  set core [$block getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc clock_pin_name {name} {
  expr {$name in {clk wclk rclk CLK}}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets below a root, through buffers and inverters but not through gates
proc buffered_nets {root} {
  set found {}
  set pending [list $root]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} continue
      if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# Buffers between a root and a net below it
proc depth_below {net root} {
  set depth 0
  while {$net ne $root && $depth < 64} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return -1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return -1
    }
    set net [$input getNet]
    incr depth
  }
  return $depth
}

# Leaf net below a root that drives register clock pins and whose driver
# stands nearest a given pin. Only leaves at the tree's usual depth count,
# and leaves fed from a net in the list are passed over while any other is
# left.
proc nearest_leaf_net {iterm root_name {taken_feeds {}}} {
  set block [ord::get_db_block]
  set root [$block findNet $root_name]
  lassign [$iterm getAvgXY] ok pin_x pin_y

  # Leaves and their depth
  set leaves {}
  set depth_count {}
  foreach net [buffered_nets $root] {
    set leaf 0
    foreach load [$net getITerms] {
      set master [[$load getInst] getMaster]
      if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} continue
    set depth [depth_below $net $root]
    lappend leaves [list $net $driver $depth]
    dict incr depth_count $depth
  }
  set usual_depth -1
  set most 0
  dict for {depth count} $depth_count {
    if {$count > $most} {
      set usual_depth $depth
      set most $count
    }
  }

  set best NULL
  set best_distance 1e12
  foreach leaf $leaves {
    lassign $leaf net driver depth
    if {$depth != $usual_depth} continue
    if {[[[[$driver getInst] findITerm A] getNet] getName] in $taken_feeds} continue
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL" && [llength $taken_feeds]} {
    return [nearest_leaf_net $iterm $root_name]
  }
  if {$best eq "NULL"} {
    error "clock_nets: no leaf net below $root_name for [[$iterm getInst] getName]"
  }
  return $best
}

# Location just outside a macro next to one of its pins. The channels of the
# north row have no rows, so pins there are served from below the row. Other
# macros are served from the side that faces the core.
proc beside_macro_pin {iterm} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(($::env(MACRO_HALO) + 0.5) * $dbu)}]
  set box [[$iterm getInst] getBBox]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  if {[$box yMax] >= [$core yMax] - $dbu} {
    return [list $pin_x [expr {[$box yMin] - $margin}]]
  }
  if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
    return [list [expr {[$box xMin] - $margin}] $pin_y]
  }
  return [list [expr {[$box xMax] + $margin}] $pin_y]
}

# Splits pins into groups of at most a given size by halving along the wider
# side of their spread, as {x y pins} with each group's centroid
proc split_by_location {iterms size} {
  set points {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set pending [list $points]
  set groups {}
  while {[llength $pending]} {
    set pending [lassign $pending points]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    if {[llength $points] <= $size} {
      set x [expr {[tcl::mathop::+ {*}$xs] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}$ys] / [llength $points]}]
      lappend groups [list $x $y [lmap point $points {lindex $point 2}]]
      continue
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $points]
    set half [expr {[llength $sorted] / 2}]
    lappend pending [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $groups
}

# Whether a net clocks flops or clock gates
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![$master isBlock]} {
      return 1
    }
  }
  return 0
}

# Puts a buffer at (x, y) between a net and some of its loads, which move to
# a new clock net, and returns the buffer
proc buffer_loads {master inst_name net_name feed loads x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $inst_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Half perimeter of the box around the cells of some pins, in database units
proc pin_spread {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc pin_centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
}

# Takes out the buffers that earlier steps put on a net and below it, so the
# net drives its end loads directly again
proc unbuffer_net {net} {
  set block [ord::get_db_block]
  set removed 0
  while {1} {
    set buffer NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
        set buffer [$iterm getInst]
        break
      }
    }
    if {$buffer eq "NULL"} break
    set output [[$buffer findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# Clock network: the nets from the clock ports down to the register and
# macro clock pins, and the cells that drive them, walked through any cell
# that a clock net enters and stopped at flops and macros. Returns {nets cells}.
proc clock_network {{ports {clk_core clk_fab pclk scan_clk}}} {
  set block [ord::get_db_block]
  set nets {}
  set cells {}
  set pending {}
  foreach port $ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock_nets: no net on clock port $port"
    }
    lappend pending [$bterm getNet]
  }
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
      } elseif {[$master isBlock] || [$master isSequential]} {
        continue
      }
      dict set cells [$inst getName] $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  list [dict values $nets] [dict values $cells]
}

# Holds every clock net and the cells on it from repair, so that only the
# tree stage's own cells stand on clock nets
proc keep_clock_network {} {
  lassign [clock_network] nets cells
  foreach net $nets {
    $net setDoNotTouch 1
  }
  foreach inst $cells {
    $inst setDoNotTouch 1
  }
  puts "clock_nets: [llength $nets] clock nets and [llength $cells] clock cells kept from repair"
}

# Nets of the mode ports: the test_mode and scan_en trees, and the scan-out
# gates' outputs with their buffers up to the scan_out ports
proc mode_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach port {test_mode scan_en} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "clock_nets: no net on mode port $port"
    }
    foreach net [buffered_nets [$bterm getNet]] {
      dict set nets [$net getName] $net
    }
  }
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      dict set nets [$net getName] $net
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      set inst [$driver getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  dict values $nets
}

# test_mode and scan_en are constant under case analysis in both modes, so
# the timer gives their nets no slew and repair passes them over, while
# sign-off reads their far pins against the slew limit. Their case analysis
# is lifted for this repair alone, and every other net is held meanwhile, so
# that the repair buffers and sizes only the mode nets' own cells and times
# no functional path by the shift clock.
proc repair_mode_nets {modes args} {
  set block [ord::get_db_block]
  set mode {}
  foreach net [mode_nets] {
    dict set mode [$net getName] 1
  }
  set held {}
  foreach net [$block getNets] {
    if {[dict exists $mode [$net getName]] || [$net isDoNotTouch] || [$net isSpecial]} continue
    $net setDoNotTouch 1
    lappend held $net
  }

  # With no mode named, the session's one mode is the functional one
  set cases {func {test_mode 0 scan_en 0} scan_shift {test_mode 1 scan_en 1}}
  foreach mode_name [expr {[llength $modes] ? $modes : {""}}] {
    if {$mode_name ne ""} {
      set_mode $mode_name
    }
    foreach port {test_mode scan_en} {
      unset_case_analysis [get_ports $port]
    }
  }
  repair_design {*}$args
  foreach mode_name [expr {[llength $modes] ? $modes : {func}}] {
    if {[llength $modes]} {
      set_mode $mode_name
    }
    dict for {port value} [dict get $cases $mode_name] {
      set_case_analysis $value [get_ports $port]
    }
  }
  if {[llength $modes]} {
    set_mode func
  }

  foreach net $held {
    $net setDoNotTouch 0
  }
  puts "clock_nets: [dict size $mode] mode nets repaired with their case analysis lifted"
}

# Clock drivers under the margin
# The tree builder sizes clock buffers on placement estimates, and on one
# routed layout a leaf net of nine clock gates read 54.3 ps against its
# 60 ps limit behind the largest clock buffer. Each clock net whose slew
# leaves less than the margin gets the next larger of the clock buffers as
# its driver, and a net whose driver is already the largest has half of its
# loads, split by location, moved to a copy of the driver at their centroid,
# fed like it. This goes round by round, but a net is split once, since its
# extracted wire still reaches the loads it gave away. Returns the new and
# resized instances.
proc size_clock_drivers {masters margin rounds} {
  set block [ord::get_db_block]
  set changed_insts {}
  set split_nets {}
  for {set round 1} {$round <= $rounds} {incr round} {
    with_output_to_variable text {
      report_check_types -max_slew -max_count 10000000 -digits 3 -no_line_splits
    }
    set drivers {}
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((MET|VIOLATED)\)$} $line -> name limit figure]} continue
      if {$limit <= 0 || 100.0 * ($limit - $figure) / $limit >= $margin} continue
      set pin [get_pins -quiet $name]
      if {![llength $pin]} continue
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
      set driver [driver_of $net]
      if {$driver eq "NULL"} continue
      dict set drivers [[$driver getInst] getName] [$driver getInst]
    }
    set sized 0
    set split 0
    dict for {name inst} $drivers {
      set index [lsearch -exact $masters [[$inst getMaster] getName]]
      if {$index < 0} {
        puts "clock_nets: $name drives a clock net under the margin and is no clock buffer"
        continue
      }
      # The clock network is don't-touch for the repairs, so each change
      # lifts the mark on what it edits and sets it again
      if {$index < [llength $masters] - 1} {
        $inst setDoNotTouch 0
        $inst swapMaster [[ord::get_db] findMaster [lindex $masters [expr {$index + 1}]]]
        $inst setDoNotTouch 1
        dict set changed_insts $name $inst
        incr sized
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {[dict exists $split_nets [$net getName]]} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] < 2} {
        puts "clock_nets: $name drives one load under the margin, which no split can help"
        continue
      }
      lassign [lindex [split_by_location $loads [expr {([llength $loads] + 1) / 2}]] end] x y members
      set input [[$inst findITerm A] getNet]
      set edited [concat [list $input $net] [lmap iterm $members {$iterm getInst}]]
      foreach object $edited {
        $object setDoNotTouch 0
      }
      set copy [buffer_loads [$inst getMaster] ${name}_split [$net getName]_split $input $members $x $y]
      foreach object [concat $edited [list [[$copy findITerm Y] getNet] $copy]] {
        $object setDoNotTouch 1
      }
      dict set changed_insts [$copy getName] $copy
      dict set split_nets [$net getName] 1
      dict set split_nets [$net getName]_split 1
      incr split
    }
    puts "clock_nets: round $round, $sized clock drivers sized up and $split clock nets split"
    if {!$sized && !$split} break
  }
  return [dict values $changed_insts]
}

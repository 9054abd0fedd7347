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

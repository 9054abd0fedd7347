# Spare cell clusters on a regular grid, placed and fixed before global
# placement so that the placer flows around them
#
# A cluster is four rows of cells, about 2.7 by 1.1 um. Its inputs are tied
# low, its outputs stay open and its flops' clock pins are tied low, so the
# spares draw no clock power and stand in no scan chain. One tie-low cell
# takes the two south rows and one the two north rows, since 51 pins on one
# cell reach 46.2 fF at SS against its 46.1 fF limit. The tie cells are LVT,
# which the placement's tie repair (RVT tie cells only) passes over.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Cluster rows, south to north
set spare_rows {
  {flop SDFHx1_ASAP7_75t_R flop SDFHx1_ASAP7_75t_R}
  {gate ICGx1_ASAP7_75t_R xor XOR2x1_ASAP7_75t_L aoi AOI22x1_ASAP7_75t_L ao AO22x1_ASAP7_75t_L}
  {oai OAI22x1_ASAP7_75t_L oai OAI22x1_ASAP7_75t_L aoi AOI22x1_ASAP7_75t_L nand NAND2x1_ASAP7_75t_L
    nand NAND2x1_ASAP7_75t_L nand NAND2x1_ASAP7_75t_L}
  {nor NOR2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L nor NOR2x1_ASAP7_75t_L inv INVx1_ASAP7_75t_L
    inv INVx1_ASAP7_75t_L inv INVx1_ASAP7_75t_L inv INVx1_ASAP7_75t_L buf BUFx2_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L tie TIELOx1_ASAP7_75t_L tie TIELOx1_ASAP7_75t_L}
}
set cluster_width 0
foreach row $spare_rows {
  set width 0
  foreach {kind master_name} $row {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no master $master_name"
    }
    incr width [$master getWidth]
  }
  set cluster_width [expr {max($cluster_width, $width)}]
}

# Keep-outs
# Macros with their halo, taps, soft blockages in the channel mouths, and the
# M5 straps, under which the rail-to-strap via stacks take the M3 and M4
# tracks that an ECO needs to reach the spare pins.
set spare_halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
  set box [$inst getBBox]
  set grow [expr {[$master isBlock] ? $spare_halo : 0}]
  lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set strap_layer [[$db getTech] findLayer M5]
set strap_margin [expr {round(0.1 * $dbu)}]
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $strap_layer || [$box isVia]} continue
      lappend keepouts [list [expr {[$box xMin] - $strap_margin}] [$core yMin] \
        [expr {[$box xMax] + $strap_margin}] [$core yMax]]
    }
  }
}

proc overlaps_keepout {x0 y0 x1 y1} {
  global keepouts
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x0 < $right && $x1 > $left && $y0 < $top && $y1 > $bottom} {
      return 1
    }
  }
  return 0
}

# Rows by their lower edge, each with its pieces
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_ys [lsort -integer [dict keys $rows]]

proc row_piece {y x0 x1} {
  global rows
  if {![dict exists $rows $y]} {
    return {}
  }
  foreach piece [dict get $rows $y] {
    lassign $piece left right
    if {$x0 >= $left && $x1 <= $right} {
      return $piece
    }
  }
  return {}
}

# A legal spot for a cluster whose south-west corner is on a site of the row
# at index first_row, or an empty list
proc cluster_fits {first_row x} {
  global row_ys spare_rows cluster_width row_height
  set count [llength $spare_rows]
  if {$first_row < 0 || $first_row + $count > [llength $row_ys]} {
    return {}
  }
  set x1 [expr {$x + $cluster_width}]
  set pieces {}
  for {set index 0} {$index < $count} {incr index} {
    set y [lindex $row_ys [expr {$first_row + $index}]]
    if {$y != [lindex $row_ys $first_row] + $index * $row_height} {
      return {}
    }
    set piece [row_piece $y $x $x1]
    if {$piece eq {}} {
      return {}
    }
    lassign $piece left right orient site
    if {($x - $left) % $site != 0} {
      return {}
    }
    lappend pieces [list $y $orient]
  }
  set y0 [lindex $row_ys $first_row]
  set y1 [expr {$y0 + $count * $row_height}]
  if {[overlaps_keepout $x $y0 $x1 $y1]} {
    return {}
  }
  return $pieces
}

# Grid points
# The grid starts half a pitch inside the core, so that with a pitch P no
# point of the core is more than P of Manhattan distance from a grid point.
# A point inside a keep-out takes the nearest legal spot within SPARE_SEARCH.
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set search [expr {round($::env(SPARE_SEARCH) * $dbu)}]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]
set site [lindex [lindex [dict get $rows [lindex $row_ys 0]] 0] 3]
set clusters {}
set column 0
for {set grid_x [expr {[$core xMin] + $pitch / 2}]} {$grid_x < [$core xMax]} {incr grid_x $pitch} {
  set line 0
  for {set grid_y [expr {[$core yMin] + $pitch / 2}]} {$grid_y < [$core yMax]} {incr grid_y $pitch} {
    set candidates {}
    for {set row_index 0} {$row_index < [llength $row_ys]} {incr row_index} {
      set row_y [lindex $row_ys $row_index]
      if {abs($row_y - $grid_y) > $search} continue
      set x [expr {$grid_x - $search - ($grid_x - $search - [$core xMin]) % $site}]
      for {} {$x <= $grid_x + $search} {incr x $site} {
        set distance [expr {abs($x - $grid_x) + abs($row_y - $grid_y)}]
        if {$distance <= $search} {
          lappend candidates [list $distance $row_index $x]
        }
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance row_index x
      set pieces [cluster_fits $row_index $x]
      if {$pieces ne {}} {
        lappend clusters [list [format "spare_x%dy%d" $column $line] $x $pieces]
        break
      }
    }
    incr line
  }
  incr column
}

# Cells
set spare_count 0
set spare_area 0
foreach cluster $clusters {
  lassign $cluster name x pieces
  set tie_nets [list [odb::dbNet_create $block ${name}_tie_lo_1] [odb::dbNet_create $block ${name}_tie_lo_2]]
  set kind_count {}
  set row_index 0
  foreach row $spare_rows piece $pieces {
    lassign $piece y orient
    set tie_net [lindex $tie_nets [expr {$row_index / 2}]]
    incr row_index
    set cell_x $x
    foreach {kind master_name} $row {
      set master [$db findMaster $master_name]
      dict incr kind_count $kind
      set inst [odb::dbInst_create $block $master ${name}_${kind}_[dict get $kind_count $kind]]
      $inst setOrient $orient
      $inst setLocation $cell_x $y
      $inst setPlacementStatus FIRM
      incr cell_x [$master getWidth]
      incr spare_count
      set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
      foreach mterm [$master getMTerms] {
        set type [$mterm getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} continue
        set iterm [$inst findITerm [$mterm getName]]
        if {$kind eq "tie"} {
          if {[$mterm getIoType] eq "OUTPUT"} {
            $iterm connect [lindex $tie_nets [expr {[dict get $kind_count tie] - 1}]]
          }
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      if {$kind ni {flop}} {
        $inst setDoNotTouch 1
      }
    }
  }
  foreach tie_net $tie_nets {
    $tie_net setDoNotTouch 1
  }
}
global_connect

# Reach
# Manhattan distance from every row site, sampled each micron, to the
# nearest cluster's centre
set centres [lmap cluster $clusters {
  lassign $cluster name x pieces
  list [expr {$x + $cluster_width / 2}] [expr {[lindex $pieces 0 0] + 2 * $row_height}]
}]
set reach 0
set step [expr {round(1.0 * $dbu)}]
foreach y $row_ys {
  foreach piece [dict get $rows $y] {
    lassign $piece left right
    for {set x $left} {$x <= $right} {incr x $step} {
      set nearest 1e12
      foreach centre $centres {
        lassign $centre cx cy
        set nearest [expr {min($nearest, abs($x - $cx) + abs($y - $cy))}]
      }
      set reach [expr {max($reach, $nearest)}]
    }
  }
}
set reach [expr {$reach / double($dbu)}]
puts [format "spares: %d clusters, %d cells, %.1f um2, reach %.1f um" [llength $clusters] $spare_count \
  [expr {$spare_area / double($dbu * $dbu)}] $reach]
foreach cluster $clusters {
  lassign $cluster name x pieces
  puts [format "spares: %s at (%.3f, %.3f)" $name [expr {$x / double($dbu)}] [expr {[lindex $pieces 0 0] / double($dbu)}]]
}
if {$reach > $::env(SPARE_REACH)} {
  error [format "spares: a row site lies %.1f um from the nearest cluster, over %s um" $reach $::env(SPARE_REACH)]
}

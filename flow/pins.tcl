# Pins by interface side

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Nearest routing track of a layer, in um
proc on_track {layer_name coordinate} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set target [expr {round($coordinate * $dbu)}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [expr {$best / double($dbu)}]
}

# Spreads pins evenly over a span of one die edge. Horizontal layers serve the
# west and east edges, vertical layers the south edge.
proc spread_pins {names side layer_name from to} {
  global die_right die_top
  set count [llength $names]
  if {$count == 0} {
    error "pins: nothing to place on the $side edge between $from and $to"
  }
  set step [expr {($to - $from) / double($count)}]
  # Pin shapes take the layer's own width, the first entry of its width table
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set width [expr {[$layer getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set along [on_track $layer_name $position]
    switch $side {
      west { set location [list 0 $along]; set size [list 0.4 $width] }
      east { set location [list $die_right $along]; set size [list 0.4 $width] }
      south { set location [list $along 0]; set size [list $width 0.4] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# West: primitive stream and core reset
# The input registers and the level selector sit behind these pins, below the
# north macro row.
spread_pins [ports_matching {prim_*}] west M4 [expr {0.25 * $row_bottom}] [expr {$row_bottom - 4}]
spread_pins rst_core_n west M4 [expr {0.15 * $row_bottom}] [expr {0.2 * $row_bottom}]

# Southwest corner: clk_core, where its trunk starts
spread_pins clk_core south M5 [expr {$core_left + 1}] [expr {$core_left + 2}]

# East: AXI4 on M6, over the FIFO macros to the master's flops
set fifo_span_bottom [expr {$fifo_center - $fifo_height - $halo}]
set fifo_span_top [expr {$fifo_center + $fifo_height + $halo}]
spread_pins [ports_matching {axi_*}] east M6 $fifo_span_bottom $fifo_span_top
spread_pins {clk_fab rst_fab_n} east M6 [expr {$fifo_span_bottom - 6}] [expr {$fifo_span_bottom - 2}]

# South: APB with pclk in its middle, then the test ports and scan_clk
set south_width [expr {$core_right - $core_left}]
set apb_pins [ports_matching {apb_*}]
set half [expr {[llength $apb_pins] / 2}]
set apb_pins [concat [lrange $apb_pins 0 [expr {$half - 1}]] pclk rst_apb_n [lrange $apb_pins $half end]]
spread_pins $apb_pins south M5 [expr {$core_left + 0.15 * $south_width}] [expr {$core_left + 0.6 * $south_width}]
set test_pins [concat test_mode scan_en scan_clk [ports_matching {scan_in* scan_out*}]]
spread_pins $test_pins south M5 [expr {$core_left + 0.65 * $south_width}] [expr {$core_left + 0.95 * $south_width}]

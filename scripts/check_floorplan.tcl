# Placed design against the floorplan and scan targets, run as:
#   openroad -exit scripts/check_floorplan.tcl
# with PLACED_DEF, FLOW_SETTINGS and the kit views in the environment

# Flow settings, as 'export NAME := value' lines of a make include
set settings {}
set channel [open $::env(FLOW_SETTINGS)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $channel
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "check_floorplan: $::env(FLOW_SETTINGS) has no $name"
  }
  return [dict get $settings $name]
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  expr {$value / double($dbu)}
}

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

# Outline
# A DEF holds no core area, and readers take the rows' extent for it. The
# rows must therefore span exactly the core that the settings give, inside
# the die by the margin, at the 1.2:1 aspect within 2%.
set die [$block getDieArea]
set margin [setting CORE_MARGIN]
set core_left [expr {[um [$die xMin]] + $margin}]
set core_bottom [expr {[um [$die yMin]] + $margin}]
set core_right [expr {[um [$die xMax]] - $margin}]
set core_top [expr {[um [$die yMax]] - $margin}]
set tolerance 0.01
set rows [$block getCoreArea]
check [expr {abs($core_right - $core_left - [setting CORE_WIDTH]) < $tolerance
             && abs($core_top - $core_bottom - [setting CORE_HEIGHT]) < $tolerance}] \
  [format "core %.3f x %.3f um as set" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
check [expr {abs([um [$rows xMin]] - $core_left) < $tolerance && abs([um [$rows yMin]] - $core_bottom) < $tolerance
             && abs([um [$rows xMax]] - $core_right) < $tolerance && abs([um [$rows yMax]] - $core_top) < $tolerance}] \
  "rows span the core"
set aspect [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
check [expr {abs($aspect - 1.2) <= 0.024}] [format "aspect %.3f, 1.2 within 2%%" $aspect]

# Utilization
# Cells, taps and macros over the core. The target of 54% holds for the final
# layout with the clock tree and hold buffers, which add about 3 points to a
# placement, so a placement must read 49 to 55%.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]
check [expr {$utilization >= 49 && $utilization <= 55}] [format "utilization %.1f%%, 49 to 55%% at placement" $utilization]

# Macros
set north {}
set east {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {$master eq "fakeregfile_64x64"} {
    lappend east $inst
  } else {
    lappend north $inst
  }
}
check [expr {[llength $north] == 8 && [llength $east] == 2}] "8 macros in the north row and 2 on the east edge"
foreach inst [concat $north $east] {
  check [expr {[$inst getOrient] in {R0 MY}}] "[$inst getName] is [$inst getOrient], never turned"
}
# The placer snaps macros to their pin tracks, so a top edge may lie up to one
# M4 pitch (0.048 um) below the core's.
foreach inst $north {
  set top [um [[$inst getBBox] yMax]]
  check [expr {$top <= $core_top + 0.001 && $top > $core_top - 0.05}] [format "%s touches the north edge (%.3f, %.3f)" [$inst getName] $top $core_top]
}
foreach inst $east {
  check [expr {abs([um [[$inst getBBox] xMax]] - $core_right) < $tolerance && [$inst getOrient] eq "R0"}] \
    "[$inst getName] stands on the east edge with its pins west"
}

# Pairs of the north row: west to east, a mirrored macro, the channel, a plain one
set row [lsort -real -index 1 [lmap inst $north {list $inst [um [[$inst getBBox] xMin]]}]]
set channel_width [setting MACRO_CHANNEL]
for {set index 0} {$index + 1 < [llength $row]} {incr index 2} {
  set left [lindex $row $index 0]
  set right [lindex $row [expr {$index + 1}] 0]
  set gap [expr {[um [[$right getBBox] xMin]] - [um [[$left getBBox] xMax]]}]
  check [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0" && abs($gap - $channel_width) < $tolerance}] \
    [format "%s and %s face a %.2f um channel, %.2f set" [$left getName] [$right getName] $gap $channel_width]
}

# Keep-outs
# No standard cell but a tap lies within a macro's halo or in a pin channel,
# which spans the height where both macros of a pair face each other.
set halo [setting MACRO_HALO]
set keep_outs {}
foreach inst [concat $north $east] {
  set box [$inst getBBox]
  lappend keep_outs [list [expr {[um [$box xMin]] - $halo}] [expr {[um [$box yMin]] - $halo}] \
    [expr {[um [$box xMax]] + $halo}] [expr {[um [$box yMax]] + $halo}]]
}
for {set index 0} {$index + 1 < [llength $row]} {incr index 2} {
  set left [[lindex $row $index 0] getBBox]
  set right [[lindex $row [expr {$index + 1}] 0] getBBox]
  lappend keep_outs [list [um [$left xMax]] [expr {max([um [$left yMin]], [um [$right yMin]])}] [um [$right xMin]] $core_top]
}
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq [setting TAP_CELL]} continue
  set box [$inst getBBox]
  foreach region $keep_outs {
    lassign $region left bottom right top
    if {[um [$box xMax]] > $left + $tolerance && [um [$box xMin]] < $right - $tolerance
        && [um [$box yMax]] > $bottom + $tolerance && [um [$box yMin]] < $top - $tolerance} {
      lappend intruders [$inst getName]
      break
    }
  }
}
check [expr {[llength $intruders] == 0}] "[llength $intruders] cells in a macro halo or pin channel [lrange $intruders 0 2]"

# Pins
proc port_side {bterm} {
  global core_left core_right core_bottom core_top
  set box [$bterm getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$x < $core_left} { return west }
  if {$x > $core_right} { return east }
  if {$y < $core_bottom} { return south }
  if {$y > $core_top} { return north }
  return inside
}
proc port_layer {bterm} {
  set layers {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lsort -unique $layers
}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side [port_side $bterm]
  set layer [port_layer $bterm]
  switch -glob $name {
    prim_* - rst_core_n { set want {west *} }
    axi_* { set want {east M6} }
    clk_fab - rst_fab_n { set want {east *} }
    clk_core {
      set box [$bterm getBBox]
      set want [list south *]
      if {[um [$box xMin]] - $core_left > 5} { lappend wrong "$name not at the southwest corner" }
    }
    default { set want {south *} }
  }
  lassign $want want_side want_layer
  if {$side ne $want_side || ![string match $want_layer $layer]} {
    lappend wrong "$name on $side $layer, $want_side $want_layer wanted"
  }
}
check [expr {[llength $wrong] == 0}] "pins by interface side[expr {[llength $wrong] ? ": [lrange $wrong 0 4]" : ""}]"

# Layers
# Signals use M1 to M7, and so do the pins and the power grid.
set top_layer [setting MAX_ROUTING_LAYER]
check [expr {$top_layer eq "M7"}] "routing layers end at $top_layer, M7 wanted"
set top_level [[$tech findLayer M7] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach layer [port_layer $bterm] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
      incr above
    }
  }
}
check [expr {$above == 0}] "$above pins or grid shapes above M7"

# Scan chains
# Each chain runs from scan_in[i] through SI and QN to scan_out[i], and all
# its flops share one clock domain.
source $::env(FLOW_DIR)/scan_domains.tcl
source [file join [file dirname [info script]] scan_trace.tcl]

set chain_count [setting SCAN_CHAINS]
set crossing 0
set lengths {}
set stitched 0
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net NULL
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  }
  set domains {}
  set length 0
  while {$net ne "NULL" && [set inst [next_scan_flop $net 0]] ne "NULL"} {
    lappend domains [clock_domain $inst]
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  incr stitched $length
  lappend lengths $length
  if {[llength [lsort -unique $domains]] > 1} {
    incr crossing
  }
}
# Spare flops are in no chain
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr flops
  }
}
check [expr {$chain_count == 16 && [llength [lsearch -all -exact -integer $lengths 0]] == 0}] \
  "$chain_count chains, lengths $lengths"
check [expr {$stitched == $flops}] "$stitched of $flops scan flops on a chain"
check [expr {$crossing == 0}] "$crossing chains change clock domain"

if {$failures} {
  error "check_floorplan: $failures checks failed"
}
puts "check_floorplan: all checks pass"

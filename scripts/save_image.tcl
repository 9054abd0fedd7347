# Picture of a placed or routed layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PLACED_DEF)

# Spare map: macros, channel mouths and the spare clusters without the wires.
# Each cluster is marked by a region 2 um wider all round, which this
# session draws and never writes.
set options {}
if {[info exists ::env(MARK_SPARES)]} {
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clusters {}
  foreach inst [$block getInsts] {
    if {![regexp {^(spare_x[0-9]+y[0-9]+)_} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {[dict exists $clusters $cluster]} {
      lassign [dict get $clusters $cluster] x0 y0 x1 y1
      dict set clusters $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set clusters $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {cluster box} $clusters {
    lassign $box x0 y0 x1 y1
    set margin [expr {2 * $dbu}]
    odb::dbBox_create [odb::dbRegion_create $block $cluster] [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
      [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }
  puts "save_image: [dict size $clusters] spare clusters marked"
}

# ECO map: only the wires of the nets whose pins a patch changes, over the
# placed cells, with each cell whose pins it moves marked by a region 0.5 um
# wider all round. This session takes every other wire away and never writes.
# The picture covers those cells' bounding box and IMAGE_MARGIN (um) around it.
if {[info exists ::env(MARK_ECO)]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set eco_nets {}
  set eco_cells {}
  set patch [open $::env(MARK_ECO)]
  while {[gets $patch line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -- [lindex $fields 0] {
      net { dict set eco_nets [lindex $fields 1] 1 }
      pin { dict set eco_cells [lindex $fields 1] 1 }
    }
  }
  close $patch
  if {![dict size $eco_cells]} {
    error "save_image: $::env(MARK_ECO) moves no pin"
  }
  foreach net [$block getNets] {
    if {[dict exists $eco_nets [$net getName]]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
  }
  set margin [expr {$dbu / 2}]
  set xs {}
  set ys {}
  foreach name [dict keys $eco_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "save_image: no cell $name in $::env(PLACED_DEF)"
    }
    set box [$inst getBBox]
    odb::dbBox_create [odb::dbRegion_create $block eco_$name] [expr {[$box xMin] - $margin}] \
      [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  set die [$block getDieArea]
  set border [expr {$::env(IMAGE_MARGIN) * $dbu}]
  set area [lmap value [list \
    [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $border)}] \
    [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $border)}] \
    [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $border)}] \
    [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $border)}]] {expr {double($value) / $dbu}}]
  foreach option {Layers/M1 Layers/V0 Nets/Power Nets/Ground} {
    lappend options -display_option [list $option false]
  }
  lappend options -area $area
  puts "save_image: [dict size $eco_nets] nets and [dict size $eco_cells] cells of the patch marked, area [format {%.1f %.1f %.1f %.1f} {*}$area] um"
}

if {[info exists ::env(IMAGE_WIDTH)]} {
  save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
} else {
  save_image -resolution 0.1 {*}$options $::env(IMAGE)
}

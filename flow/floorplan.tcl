# Floorplan of jwaneng_tlw
#
# Outline
# Utilization counts the placed cells, taps and macros over the core, and the
# core is sized so that the final layout reads 54% at a 1.2:1 aspect. From
# the first synthesis of the full RTL:
#
#   standard cells after synthesis                  7,247 um2
#   scan swap, 12,774 flops at 0.073 um2 each         932
#   repair and taps in placement, measured            363
#   clock tree and hold buffers, 3% of cells          217
#   macros, 5 x 702.2 + 361.2 + 2 x 280.9 + 2 x 234.1   4,902
#   total                                          13,661 um2
#
# 13,661 / 0.54 = 25,298 um2, or 174.2 x 145.2 um at 1.2:1. Rounded to whole
# sites (0.054 um) and rows (0.27 um) that is 174.204 x 145.26 um, the
# CORE_WIDTH and CORE_HEIGHT of flow/flow.mk. The plan's first estimate was
# 164 x 137 um, from 6,500 um2 of cells and 7,000 flops before scan.

source $::env(FLOW_DIR)/read.tcl

set margin $::env(CORE_MARGIN)
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Macro queries
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Places a macro of the north row with its top edge on the core's. The
# placer snaps the macro to its pin tracks, which can lift it past the core,
# so it is lowered one M4 pitch at a time until it fits.
proc place_north {name x orientation} {
  global core_top dbu
  lassign [macro_size $name] width height
  set y [expr {$core_top - $height}]
  while {1} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    set top [expr {[[[[ord::get_db_block] findInst $name] getBBox] yMax] / double($dbu)}]
    if {$top <= $core_top + 1e-6} break
    [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
    set y [expr {$y - 0.048}]
  }
}

set tables [macros_of fakeram_256x64]
set table_2x2 [lsearch -inline -glob $tables *2x2*]
set tile_tables [lsearch -all -inline -not -glob $tables *2x2*]
set table_4x4 [macros_of fakeram7_128x64]
set line_store [macros_of fakeregfile_128x64]
set fifo [macros_of fakeregfile_64x64]
if {[llength $tile_tables] != 4 || $table_2x2 eq "" || [llength $table_4x4] != 1
    || [llength $line_store] != 2 || [llength $fifo] != 2} {
  error "floorplan: expected 4 tile tables, a 2x2 and a 4x4 table, 2 line store and 2 FIFO macros"
}

# North row
# Every macro has its pins on the west edge on M4. The left macro of each pair
# is mirrored (MY), so both pins columns face the 8 um channel between them.
# Pairs abut back to back and the row starts at the west edge of the core.
set pairs [list \
  [lrange $tile_tables 0 1] \
  [lrange $tile_tables 2 3] \
  [list $table_2x2 $table_4x4] \
  $line_store]
set channel $::env(MACRO_CHANNEL)
set halo $::env(MACRO_HALO)
set x $core_left
set row_bottom $core_top
set channels {}
foreach pair $pairs {
  lassign $pair left right
  lassign [macro_size $left] left_width left_height
  lassign [macro_size $right] right_width right_height
  place_north $left $x MY
  set x [expr {$x + $left_width}]
  set pair_bottom [expr {$core_top - max($left_height, $right_height)}]
  lappend channels [list $x $pair_bottom [expr {$x + $channel}] $core_top]
  set x [expr {$x + $channel}]
  place_north $right $x R0
  set x [expr {$x + $right_width}]
  set row_bottom [expr {min($row_bottom, $pair_bottom)}]
}
set row_right $x

# East FIFO column
# R0 puts the pins on the west edge, facing the core. The two macros stand
# one above the other, centred on the span that the AXI pins use.
lassign [macro_size [lindex $fifo 0]] fifo_width fifo_height
set fifo_x [expr {$core_right - $fifo_width}]
set fifo_gap [expr {2 * $halo}]
set fifo_center [expr {($core_bottom + $row_bottom) / 2}]
set fifo_y [expr {$fifo_center - $fifo_height - $fifo_gap / 2}]
foreach macro $fifo {
  place_macro -macro_name $macro -location [list $fifo_x $fifo_y] -orientation R0
  set fifo_y [expr {$fifo_y + $fifo_height + $fifo_gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Taps
# Rows are cut around every macro by its halo, and row pieces narrower than
# 14 um are dropped, since such rows beside a macro take no taps. That empties
# the pin channels and the pockets under the shorter macros of the north row.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $::env(ROW_MIN_WIDTH)

# Keep-outs
# The halos and the dropped rows keep cells out of the channels. Soft
# blockages in front of each channel mouth keep global placement from
# crowding the wires that leave it.
set band_bottom [expr {$row_bottom - $halo}]
set mouth_depth $::env(CHANNEL_MOUTH)
foreach region $channels {
  lassign $region left bottom right top
  create_blockage -soft -region [list $left [expr {$band_bottom - $mouth_depth}] $right $band_bottom]
}

# Power grid
source $::env(FLOW_DIR)/pdn.tcl

# Spare cells
source $::env(FLOW_DIR)/spares.tcl

# Pins
source $::env(FLOW_DIR)/pins.tcl

# Scan flops
source $::env(FLOW_DIR)/scan_swap.tcl

# Combine buffer region
# The clk_core trunk runs from the southwest corner to the centroid of the
# combine buffer's flops, so the combine buffer, the entry encoder, and the
# flush, write-out, state log and input flops that share most of its nets
# are held in one region at the west end of the core, below the macro row.
# Global placement keeps every other cell out of a region, so a region that
# cut the combine buffer from the write-out left over 5,000 nets to cross
# its edge, and routing overflowed. The region is not exclusive, and global
# placement takes it off once the cells stand.
set region_north [expr {$row_bottom - $halo}]

# Members: the combine buffer's and the entry encoder's flops, and every
# gate in their data input and output cones up to the next flop, macro or
# port. A gate left out of the group could not stand inside the region,
# since global placement keeps the other cells out of it, and the paths
# through it would cross the region's edge twice.
proc cone_gates {pending direction} {
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $found [$inst getName]]} continue
      if {$direction eq "in" && ![$iterm isOutputSignal]} continue
      if {$direction eq "out" && ![$iterm isInputSignal]} continue
      dict set found [$inst getName] $inst
      foreach next [$inst getITerms] {
        if {($direction eq "in" && [$next isInputSignal]) || ($direction eq "out" && [$next isOutputSignal])} {
          lappend pending [$next getNet]
        }
      }
    }
  }
  return $found
}
set members {}
set data_nets {}
set output_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set member 0
  foreach pattern $::env(COMBINE_REGION_FLOPS) {
    if {[string match $pattern $name]} {
      set member 1
    }
  }
  if {!$member} continue
  dict set members $name $inst
  lappend data_nets [[$inst findITerm D] getNet]
  lappend output_nets [[$inst findITerm QN] getNet]
}
set member_flops [dict size $members]
set members [dict merge $members [cone_gates $data_nets in] [cone_gates $output_nets out]]
set member_area 0.0
foreach inst [dict values $members] {
  set master [$inst getMaster]
  set member_area [expr {$member_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}

# The region spans the core's height below the macro row, and is as wide as
# its members need at COMBINE_REGION_DENSITY
set region_south $core_bottom
set region_east [expr {$core_left + $member_area / $::env(COMBINE_REGION_DENSITY) / ($region_north - $region_south)}]
set region [odb::dbRegion_create $block combine_region]
odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($region_south * $dbu)}] \
  [expr {round($region_east * $dbu)}] [expr {round($region_north * $dbu)}]
set group [odb::dbGroup_create $region combine_group]
foreach inst [dict values $members] {
  $group addInst $inst
}
puts [format "floorplan: combine region (%.1f, %.1f) to (%.1f, %.1f), %d cells of %.1f um2 (%d flops)" \
  $core_left $region_south $region_east $region_north [dict size $members] $member_area $member_flops]

write_db $::env(STAGE_OUTPUT)

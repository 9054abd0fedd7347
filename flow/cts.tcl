# Clock trees: root muxes at their pins, the clk_core trunk, trees below the taps

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read.tcl
source $::env(FLOW_DIR)/clock_nets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform's clock wire figure is a blend that overstates the resistance
# of the upper layers that clock nets take.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Clock cells
# The clock network is built of SLVT cells, which at the slow corner are
# about a fifth faster than LVT. Data paths keep to RVT and LVT.
unset_dont_use [concat $::env(CLOCK_BUFFERS) $::env(TRUNK_BUFFER) $::env(GATE_BUFFER) \
  $::env(MACRO_CLOCK_BUFFER) $::env(CLOCK_GATE_CELL) $::env(CLOCK_MUX_CELL)]

# Root muxes
# Each mux stands on the first row next to its clock pin, so no buffer goes
# in ahead of it and the pin wire is a few microns long.
set mux_master [[ord::get_db] findMaster $::env(CLOCK_MUX_CELL)]
foreach {mux port} {u_clk_core_mux.u_mux clk_core u_clk_fab_mux.u_mux clk_fab u_pclk_mux.u_mux pclk} {
  [$block findInst $mux] swapMaster $mux_master
  place_beside_port $mux $port
}

# Root mux selects
# Synthesis gives the three muxes one inverter of test_mode for the select
# of the functional clock, and the muxes stand at three edges. The net is
# constant in both modes, so repair leaves it alone, and the one inverter
# left edges of 0.34 ns at the far muxes against the 0.32 ns limit. Each mux
# gets a copy of the inverter beside it.
set inverter_master [[ord::get_db] findMaster $::env(MUX_SELECT_INVERTER)]
foreach mux {u_clk_core_mux.u_mux u_clk_fab_mux.u_mux u_pclk_mux.u_mux} {
  set inst [$block findInst $mux]
  set select [$inst findITerm A2]
  set shared [[driver_of [$select getNet]] getInst]
  if {![string match INV* [[$shared getMaster] getName]]} {
    error "cts: $mux/A2 is not driven by an inverter"
  }
  set name [regsub -all {[^A-Za-z0-9]+} $mux _]
  set inverter [odb::dbInst_create $block $inverter_master ${name}_select]
  set net [odb::dbNet_create $block ${name}_select_n]
  [$inverter findITerm A] connect [[$shared findITerm A] getNet]
  [$inverter findITerm Y] connect $net
  $select disconnect
  $select connect $net
  $inverter setLocation {*}[$inst getLocation]
  $inverter setPlacementStatus PLACED
  set old_net [[$shared findITerm Y] getNet]
  if {[llength [$old_net getITerms]] == 1} {
    odb::dbInst_destroy $shared
    odb::dbNet_destroy $old_net
  }
}

# test_mode tree
# The one buffer on test_mode drove the three selects and the scan-out gates
# at three edges of the core, with 0.36 ns edges at SS against the 0.32 ns
# limit. Its tree is built here, once the muxes and their select inverters
# stand where they stay.
estimate_parasitics -placement
repair_mode_nets {} -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)

# Macro clock pins
# The builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops. They leave the root nets now and join the nearest leaf
# net of the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![clock_pin_name [[$iterm getMTerm] getName]]} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}

# Per-entry clock gates
# Each gate drives the 66 flops of its entry through a single level of
# buffers. The flops of one entry are bit slices spread over the whole
# combine buffer, about 55 by 65 um, so they are split by location into
# groups of GATE_GROUP_SIZE with a buffer at each group's centroid. The
# builder balances the tree against the delay behind the gates, so the gated
# nets stay out of its list.
set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
set gate_buffer [[ord::get_db] findMaster $::env(GATE_BUFFER)]
set gate_driver [[ord::get_db] findMaster $::env(GATE_DRIVER)]
set gate_table [open $::env(REPORT_DIR)/cts.gates.rpt w]
puts $gate_table [format "%-56s %7s %9s %8s %7s" gate buffers spread_um moved_um drivers]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  # The spare clock gate drives nothing and keeps its master
  if {[string match spare_* [$inst getName]]} continue
  $inst swapMaster $gate_master
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set name [regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set buffer_inputs {}
  set index 0
  foreach group [split_by_location $loads $::env(GATE_GROUP_SIZE)] {
    lassign $group x y members
    set buffer [buffer_loads $gate_buffer clkbuf_${name}_$index clknet_${name}_$index $gated $members $x $y]
    lappend buffer_inputs [$buffer findITerm A]
    incr index
  }

  # Gate nets
  # Placement puts a gate near its enable logic, up to 80 um from its
  # buffers, and one gate's buffers span up to 36 by 66 um, which slowed the
  # gate net's edges to 200 ps at SS. The buffers are split by location
  # until each part spans at most GATE_SPAN um (half perimeter), each part
  # of several gets a driver at its centroid, and the gate moves to the
  # centroid of what it then drives.
  set parts [list $buffer_inputs]
  set done {}
  while {[llength $parts]} {
    set parts [lassign $parts part]
    if {[llength $part] > 1 && [pin_spread $part] > $::env(GATE_SPAN) * $dbu} {
      set halves [split_by_location $part [expr {([llength $part] + 1) / 2}]]
      lappend parts {*}[lmap half $halves {lindex $half 2}]
    } else {
      lappend done $part
    }
  }
  set spread [expr {[pin_spread $buffer_inputs] / double($dbu)}]
  set drivers 0
  if {[llength $done] > 1} {
    set index 0
    foreach part $done {
      lassign [pin_centroid $part] x y
      buffer_loads $gate_driver clkdrv_${name}_$index clknet_${name}_drv_$index $gated $part $x $y
      incr index
    }
    set drivers $index
  }
  set gate_loads {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend gate_loads $iterm
    }
  }
  lassign [pin_centroid $gate_loads] x y
  lassign [$inst getLocation] old_x old_y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  puts $gate_table [format "%-56s %7d %9.1f %8.1f %7d" [$inst getName] [llength $buffer_inputs] $spread \
    [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}] $drivers]
}
close $gate_table

# clk_core trunk
# The trunk runs from the root mux to a tap at the centroid of the combine
# buffer's flops. Its first buffer stands beside the mux, which then drives
# a few microns of wire, and the rest are spread evenly up to the tap, one
# every TRUNK_STEP microns at most. Its nets take the trunk rule and keep to
# M6 and M7, which the router gives to every clock net that reaches no
# register.
set combine_x 0.0
set combine_y 0.0
set combine_count 0
foreach inst [$block getInsts] {
  if {![string match $::env(COMBINE_PATTERN) [$inst getName]]} continue
  if {![[$inst getMaster] isSequential]} continue
  lassign [$inst getLocation] x y
  set combine_x [expr {$combine_x + $x}]
  set combine_y [expr {$combine_y + $y}]
  incr combine_count
}
if {$combine_count == 0} {
  error "cts: no flops match $::env(COMBINE_PATTERN)"
}
set tap_x [expr {$combine_x / $combine_count / $dbu}]
set tap_y [expr {$combine_y / $combine_count / $dbu}]

set root_mux [$block findInst u_clk_core_mux.u_mux]
set root_net [[$root_mux findITerm Y] getNet]
lassign [$root_mux getLocation] mux_x mux_y
set mux_x [expr {$mux_x / double($dbu)}]
set mux_y [expr {$mux_y / double($dbu)}]
set trunk_length [expr {abs($tap_x - $mux_x) + abs($tap_y - $mux_y)}]
if {$trunk_length > $::env(TRUNK_LIMIT)} {
  error [format "cts: the tap at (%.1f, %.1f) is %.1f um from the root mux, over the trunk limit of %s um" \
    $tap_x $tap_y $trunk_length $::env(TRUNK_LIMIT)]
}
set trunk_buffers [expr {1 + int(ceil($trunk_length / $::env(TRUNK_STEP)))}]

create_ndr -name clock_trunk -width [list M6:M7 $::env(TRUNK_WIDTH)] -spacing {M6:M7 *2}
set trunk_master [[ord::get_db] findMaster $::env(TRUNK_BUFFER)]
set trunk_nets [list [$root_net getName]]
set feed $root_net
set loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
for {set index 1} {$index <= $trunk_buffers} {incr index} {
  set share [expr {$trunk_buffers > 1 ? double($index - 1) / ($trunk_buffers - 1) : 0.0}]
  set x [expr {$mux_x + $share * ($tap_x - $mux_x)}]
  set y [expr {$mux_y + $share * ($tap_y - $mux_y)}]
  set buffer [odb::dbInst_create $block $trunk_master clk_core_trunk_$index]
  set out [odb::dbNet_create $block clk_core_trunk_net_$index]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $out
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend trunk_nets [$out getName]
  set feed $out
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $feed
}
set tap_net $feed
foreach net [lrange $trunk_nets 0 end-1] {
  assign_ndr -ndr clock_trunk -net $net
}
puts [format "cts: trunk of %d buffers over %.1f um to the tap at (%.1f, %.1f)" \
  $trunk_buffers $trunk_length $tap_x $tap_y]
global_connect
detailed_placement

# Trees below the tap and the other two roots
set tree_nets [list [$tap_net getName]]
foreach mux {u_clk_fab_mux.u_mux u_pclk_mux.u_mux} {
  lappend tree_nets [[[[$block findInst $mux] findITerm Y] getNet] getName]
}
clock_tree_synthesis -clk_nets [lmap name $tree_nets {get_nets $name}] \
  -buf_list $::env(CLOCK_BUFFERS) -root_buf $::env(CLOCK_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) -no_gate_clones {*}$::env(CTS_OPTIONS)

# Macros join the register tree
# Each macro clock pin gets a buffer of its own, fed from the net above the
# nearest leaf buffer, so it sits at the leaf level of the tree. The buffer
# stands in the first free row beside the macro. Hung on a leaf net directly,
# the pin and its long wire slowed that net's flops by over 100 ps. A feed
# net serves one macro at most, because four tail tables on one net slowed
# its edges to 76 ps at SS, and its driver is sized up to the macro buffer,
# since the wire to the macro still took one feed to 59 ps. A second clock
# pin of a macro on the same clock shares the feed of the first.
set macro_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set macro_feed {}
foreach entry $macro_clocks {
  lassign $entry iterm old_name
  set key [list [[$iterm getInst] getName] $old_name]
  if {[dict exists $macro_feed $key]} {
    set feed [$block findNet [dict get $macro_feed $key]]
  } else {
    set leaf [nearest_leaf_net $iterm $old_name [dict values $macro_feed]]
    set feed [[[[driver_of $leaf] getInst] findITerm A] getNet]
    dict set macro_feed $key [$feed getName]
    set feed_driver [[driver_of $feed] getInst]
    if {[string match BUF* [[$feed_driver getMaster] getName]]} {
      $feed_driver swapMaster $macro_master
    }
  }
  set name [regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]_[[$iterm getMTerm] getName]
  set buffer [odb::dbInst_create $block $macro_master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # A feed whose driver is far from the macro puts a long wire ahead of the
  # macro buffer, and one 110 um long slowed its edge to 64 ps at SS. Such a
  # macro buffer gets a repeater of the same size, fed from the net one level
  # above the feed so that the macro stays at the leaf level. The repeater
  # stands half way from that net's driver to the macro buffer, so its own
  # driver and the repeater each drive half the wire. A quarter of the way
  # left the repeater 55.4 ps edges at the FIFO's write clock buffer.
  lassign [beside_macro_pin $iterm] x y
  lassign [[[driver_of $feed] getInst] getLocation] feed_x feed_y
  if {abs($x - $feed_x) + abs($y - $feed_y) > $::env(MACRO_FEED_REACH) * $dbu} {
    set upper [[[[driver_of $feed] getInst] findITerm A] getNet]
    # A net that also clocks flops or gates would carry the repeater's wire
    # to their pins, and one with six slot data gates and four repeaters
    # read 61.5 ps on the global routes, so the repeater goes to the first
    # net above that clocks neither
    while {[drives_registers $upper] && [[[driver_of $upper] getInst] findITerm A] ne "NULL"} {
      set upper [[[[driver_of $upper] getInst] findITerm A] getNet]
    }
    # The repeater's driver is a copy of that net's driver beside it, fed
    # like it, so that the tree net keeps only its own loads. Hung on the
    # tree net itself, seven repeaters and eight tree buffers on one net
    # slowed its edges to 82 ps at SS.
    set upper_driver [[driver_of $upper] getInst]
    lassign [$upper_driver getLocation] upper_x upper_y
    set upper_input [$upper_driver findITerm A]
    if {$upper_input eq "NULL"} {
      error "cts: the driver of [$upper getName] above the feed of [[$iterm getInst] getName] has no input to copy"
    }
    set repeater_driver [odb::dbInst_create $block $macro_master clkbuf_${name}_feed_driver]
    set driven [odb::dbNet_create $block clknet_${name}_feed_driver]
    $driven setSigType CLOCK
    [$repeater_driver findITerm A] connect [$upper_input getNet]
    [$repeater_driver findITerm Y] connect $driven
    $repeater_driver setLocation $upper_x $upper_y
    $repeater_driver setPlacementStatus PLACED
    set repeater [odb::dbInst_create $block $macro_master clkbuf_${name}_feed]
    set repeated [odb::dbNet_create $block clknet_${name}_feed]
    $repeated setSigType CLOCK
    [$repeater findITerm A] connect $driven
    [$repeater findITerm Y] connect $repeated
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $repeated
    $repeater setLocation [expr {round($upper_x + 0.5 * ($x - $upper_x))}] [expr {round($upper_y + 0.5 * ($y - $upper_y))}]
    $repeater setPlacementStatus PLACED
    puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] gets a repeater on its feed"
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] fed from [$feed getName]"
}
set_propagated_clock [all_clocks]

# Repair's own buffering of long clock wires is left out: it put data
# buffers onto the trunk and onto gated nets. Macro feeds have their
# repeaters above, and the trunk its own buffers.
foreach net [lrange $trunk_nets 0 end-1] {
  [$block findNet $net] setDoNotTouch 1
}

detailed_placement

# scan_clk branches
# In scan_shift, scan_clk enters all three trees through the root muxes. A
# buffer beside the scan_clk pin drives the three branches, and the branches
# into the clk_fab and pclk muxes get chains of small buffers until their
# flops see scan_clk SCAN_BALANCE_STEP after the mean time of the clk_core
# flops at the slow corner. A negative step sets them later than that mean,
# since the chains gain on the core tree at the fast corner.
set domain_pins {}
foreach clock {clk_core clk_fab pclk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_macro]} {
      dict lappend domain_pins $clock $pin
    }
  }
}
read_sdc -mode scan_shift $::env(SDC_SHIFT)
set_mode scan_shift
define_scene shift_slow -mode scan_shift -liberty [concat $::env(CELL_LIBS) $::env(CLOCK_LIBS) $::env(MACRO_LIBS)]
set_propagated_clock [all_clocks]

proc mean_shift_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival $pin}
    if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "cts: no scan_clk arrival at [get_full_name $pin]"
    }
    set total [expr {$total + ($early + $late) / 2}]
  }
  expr {$total / [llength $pins]}
}

# The placement's port and wire buffers leave scan_clk, which then gets a
# root buffer at its pin and a buffered branch to the clk_core mux. All of it
# is held with dont_touch below, since in the functional mode scan_clk is no
# clock and later repairs would buffer the long branch again as data.
set scan_net [[$block findBTerm scan_clk] getNet]
puts "cts: [unbuffer_net $scan_net] buffers taken off scan_clk"
lassign [port_center scan_clk] port_x port_y
set root_location [list [expr {$port_x / double($dbu)}] [expr {$port_y / double($dbu) + 1.0}]]
insert_buffer -net [get_nets [$scan_net getName]] -buffer_cell [get_lib_cells */$::env(CLOCK_ROOT_BUFFER)] \
  -location $root_location -buffer_name scan_clk_root -net_name scan_clk_branch
lassign [[$block findInst u_clk_core_mux.u_mux] getLocation] mux_x mux_y
set branch_length [expr {abs($mux_x - $port_x) / double($dbu) + abs($mux_y - $port_y) / double($dbu)}]
set branch_buffers [expr {int($branch_length / $::env(SCAN_BRANCH_STEP))}]
# Each buffer goes in ahead of the mux pin, so they are laid from the root on
for {set index 1} {$index <= $branch_buffers} {incr index} {
  set share [expr {double($index) / ($branch_buffers + 1)}]
  set x [expr {($port_x + $share * ($mux_x - $port_x)) / double($dbu)}]
  set y [expr {($port_y + $share * ($mux_y - $port_y)) / double($dbu)}]
  insert_buffer -load_pins [get_pins u_clk_core_mux.u_mux/B1] -buffer_cell [get_lib_cells */$::env(CLOCK_ROOT_BUFFER)] \
    -location [list $x $y] -buffer_name scan_clk_core -net_name scan_clk_core_net
}

unset_dont_use $::env(SCAN_DELAY_BUFFER)
set delay_cell [get_lib_cells */$::env(SCAN_DELAY_BUFFER)]
foreach {clock mux} {clk_fab u_clk_fab_mux.u_mux pclk u_pclk_mux.u_mux} {
  lassign [[$block findInst $mux] getLocation] mux_x mux_y
  set location [list [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]
  for {set count 0} {$count < $::env(SCAN_DELAY_LIMIT)} {incr count} {
    estimate_parasitics -placement
    set gap [expr {[mean_shift_arrival [dict get $domain_pins clk_core]] - [mean_shift_arrival [dict get $domain_pins $clock]]}]
    if {$gap < $::env(SCAN_BALANCE_STEP)} break
    insert_buffer -load_pins [get_pins $mux/B1] -buffer_cell $delay_cell -location $location \
      -buffer_name scan_clk_delay_$clock -net_name scan_clk_delay_${clock}_net
  }
  puts [format "cts: %d delay buffers ahead of %s, %.1f ps left" $count $mux $gap]
}
source $::env(FLOW_DIR)/scan_reorder.tcl
set_mode func

set scan_cells {}
set scan_nets {}
foreach net [buffered_nets $scan_net] {
  lappend scan_nets [$net getName]
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    lappend scan_cells [[$driver getInst] getName]
  }
}
set_dont_touch [concat [get_cells $scan_cells] [get_nets $scan_nets]]

detailed_placement
keep_clock_network
global_connect
write_db $::env(STAGE_OUTPUT)

estimate_parasitics -placement
report_clock_latency -clocks {clk_core clk_fab pclk} -digits 1 > $::env(REPORT_DIR)/cts.latency.rpt
report_cts -out_file $::env(REPORT_DIR)/cts.cts.rpt

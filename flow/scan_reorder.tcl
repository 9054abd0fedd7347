# Scan chains reordered by clock arrival once the trees are built
#
# The stitch follows location only, so a shift hop often runs from a flop on
# one leaf net to a later-clocked flop on another, behind another clock gate
# or gate buffer, and each such hop needs hold delay. Each chain keeps its
# flops, its first and its last flop; the flops in between are taken in
# windows of SCAN_REORDER_WINDOW along the chain, and each window is walked
# from the latest clock arrival in scan shift to the earliest, so that within
# a window no hop runs into a later clock.

proc shift_arrival {inst} {
  with_output_to_variable text {report_arrival [get_pins [$inst getName]/CLK]}
  if {![regexp {\(scan_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "scan_reorder: no scan_clk arrival at [$inst getName]/CLK"
  }
  expr {($early + $late) / 2}
}

# Flops that a net reaches on SI, through the buffers and inverter pairs
# that placement repair put on it
set scan_buffers {}
proc scan_loads {net} {
  global scan_buffers
  set flops {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        if {$inverted} {
          error "scan_reorder: [$inst getName]/SI is reached through an odd number of inverters"
        }
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend scan_buffers $inst
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }
  return $flops
}

proc later_hops {order arrival} {
  set count 0
  foreach before [lrange $order 0 end-1] flop [lrange $order 1 end] {
    if {[dict get $arrival $flop] > [dict get $arrival $before]} {
      incr count
    }
  }
  return $count
}

set block [ord::get_db_block]
set_mode scan_shift
estimate_parasitics -placement

set moved 0
set hops_before 0
set hops_after 0
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    error "scan_reorder: no port scan_in\[$index\]"
  }
  set order {}
  set loads [scan_loads [$port getNet]]
  while {[llength $loads] == 1} {
    set flop [lindex $loads 0]
    lappend order $flop
    set loads [scan_loads [[$flop findITerm QN] getNet]]
  }
  if {[llength $loads] > 1} {
    error "scan_reorder: chain $index branches after [llength $order] flops"
  }

  # Windows between the fixed ends
  set arrival {}
  foreach flop $order {
    dict set arrival $flop [shift_arrival $flop]
  }
  set window $::env(SCAN_REORDER_WINDOW)
  set middle [lrange $order 1 end-1]
  set new_order [list [lindex $order 0]]
  for {set start 0} {$start < [llength $middle]} {incr start $window} {
    set keyed {}
    foreach flop [lrange $middle $start [expr {$start + $window - 1}]] {
      lappend keyed [list $flop [dict get $arrival $flop]]
    }
    foreach entry [lsort -real -decreasing -index 1 $keyed] {
      lappend new_order [lindex $entry 0]
    }
  }
  lappend new_order [lindex $order end]
  if {[llength $new_order] != [llength $order]} {
    error "scan_reorder: chain $index has [llength $order] flops, reordered [llength $new_order] ([llength [lsort -unique $order]] distinct)"
  }

  incr hops_before [later_hops $order $arrival]
  incr hops_after [later_hops $new_order $arrival]

  # Rewiring
  set old_before {}
  foreach before [lrange $order 0 end-1] flop [lrange $order 1 end] {
    dict set old_before $flop $before
  }
  foreach before [lrange $new_order 0 end-1] flop [lrange $new_order 1 end] {
    if {[dict get $old_before $flop] eq $before} continue
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [[$before findITerm QN] getNet]
    incr moved
  }
}

# Buffers and inverters that fed a moved SI and now drive nothing
set removed 0
set found 1
while {$found} {
  set found 0
  set kept {}
  foreach inst $scan_buffers {
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
      lappend kept $inst
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
    set found 1
  }
  set scan_buffers $kept
}
set_mode func
puts "scan_reorder: $moved SI pins moved, $removed buffers removed, hops into a later clock $hops_before before, $hops_after after"

# Scan chains stitched by location, none changing clock domain
#
# Chains are shared out between the clock domains, gated and free flops
# apart, by flop count, at least one each. A set's flops are cut into vertical
# strips of equal count, one a chain, and each strip is walked in bands from south to north, turning at
# each band. SDFH has only QN, so every stage inverts the shifted data.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

source $::env(FLOW_DIR)/scan_domains.tcl

# First stage of a synchronizer, taken widely: a flop whose D cone reaches a
# port or a flop of another domain. Input registers fall under it too, which
# only keeps them from ending a chain.
proc synchronizer_first_stage {inst domain} {
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $pending] && [llength $seen] < 2000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    if {[string match *dbBTerm* $driver]} {
      return 1
    }
    set source [$driver getInst]
    set master [$source getMaster]
    if {[string match SDFH* [$master getName]]} {
      if {[clock_domain $source] ne $domain} {
        return 1
      }
      continue
    }
    if {[$master isBlock] || [$master isSequential]} continue
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}

# Flops by domain
# Spare flops have their clock pin tied low and join no chain. Flops behind
# a clock gate go on chains of their own: the gate and its buffers clock them
# later than the free flops beside them, and every shift hop between the two
# kinds would need hold delay.
proc behind_gate {inst} {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
    return 0
  }
  string match ICG* [[[$driver getInst] getMaster] getName]
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict lappend flops [list [clock_domain $inst] [behind_gate $inst]] $inst
  }
}
set total 0
dict for {domain members} $flops {
  incr total [llength $members]
}

# Chains per domain
# Every domain starts with one chain, and each further chain goes to the
# domain whose chains are longest at the time.
set chain_count $::env(SCAN_CHAINS)
set shares [dict create]
dict for {domain members} $flops {
  dict set shares $domain 1
}
for {set given [dict size $shares]} {$given < $chain_count} {incr given} {
  set longest ""
  set longest_length 0.0
  dict for {domain share} $shares {
    set length [expr {[llength [dict get $flops $domain]] / double($share)}]
    if {$length > $longest_length} {
      set longest $domain
      set longest_length $length
    }
  }
  dict incr shares $longest
}

proc location {inst} {
  global dbu
  lassign [$inst getLocation] x y
  list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]
}

# Strips and bands
set band_height 5.4
set chains {}
foreach key [lsort [dict keys $flops]] {
  set domain [lindex $key 0]
  set members {}
  foreach inst [dict get $flops $key] {
    lappend members [list $inst {*}[location $inst]]
  }
  set members [lsort -real -index 1 $members]
  set strips [dict get $shares $key]
  set size [expr {int(ceil([llength $members] / double($strips)))}]
  for {set strip 0} {$strip < $strips} {incr strip} {
    set keyed {}
    foreach entry [lrange $members [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]] {
      lassign $entry inst x y
      set band [expr {int(floor($y / $band_height))}]
      set along [expr {$band % 2 ? -$x : $x}]
      lappend keyed [list $inst $band $along]
    }
    set sorted [lsort -integer -index 1 [lsort -real -index 2 $keyed]]
    lappend chains [list $domain [lmap entry $sorted {lindex $entry 0}]]
  }
}

# No chain may end on a synchronizer's first stage, since scan_out would then
# read a metastable flop. Such a flop changes place with the nearest one
# before it.
set checked {}
foreach chain $chains {
  lassign $chain domain order
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![synchronizer_first_stage [lindex $order $index] $domain]} break
  }
  if {$index < 0} {
    error "scan_stitch: a $domain chain holds only synchronizer first stages"
  }
  if {$index != $last} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }
  lappend checked [list $domain $order]
}
set chains $checked

# Stitching
# scan_out reads the end of its chain through an AND gate with test_mode, so
# it stays low in functional use. What drove it before (a tie or a port
# buffer) is removed when nothing else reads it.
set test_mode [port_net test_mode]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set report [open $::env(REPORT_DIR)/scan_chains.txt w]
puts $report "chain domain length first last"
set index 0
foreach chain $chains {
  lassign $chain domain order
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_net [port_net "scan_out\[$index\]"]
  foreach iterm [$out_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set old [$iterm getInst]
    $iterm disconnect
    set unused 1
    foreach other [$old getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set unused 0
      }
    }
    if {$unused} {
      odb::dbInst_destroy $old
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $test_mode
  [$gate findITerm B] connect $previous
  [$gate findITerm Y] connect $out_net
  $gate setLocation {*}[[lindex $order end] getLocation]
  $gate setPlacementStatus PLACED

  puts $report "$index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  incr index
}
close $report
global_connect
puts "scan_stitch: [llength $chains] chains over $total flops"

# Read-back of the hand-off views at one corner

set session $::env(VIEW_SESSION)
set corner $::env(CHECK_CORNER)
set label [dict get {slow SS fast FF} $corner]
set views $::env(VIEWS_DIR)
set top $::env(TOP)
set results $::env(REPORT_DIR)/check_views_$label
set output $::env(REPORT_DIR)/$::env(CHECK_NAME)
set optimism $::env(VIEW_OPTIMISM)
set pessimism $::env(VIEW_PESSIMISM)
set sdc_tolerance $::env(VIEW_SDC_TOLERANCE)

proc view {name} {
  global views
  set path $views/$name
  if {![file exists $path] || [file size $path] == 0} {
    puts "FAIL missing view $path"
    error "check_views: missing view $path"
  }
  return $path
}

set cell_libs [concat $::env(CELL_LIBS) $::env(CLOCK_LIBS)]
if {$corner eq "fast"} {
  set cell_libs [string map {_SS_ _FF_} $cell_libs]
}
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach lib $cell_libs {
  read_liberty $lib
}

# Ports with a budget, and the worst setup and hold slack of each
proc budget_ports {} {
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {[regexp {^(prim|axi|apb)_} $name]} {
      lappend ports $name
    }
  }
  lsort -dictionary $ports
}

proc worst_slack {port delay} {
  set slack [get_property [get_ports $port] slack_$delay]
  expr {abs($slack) > 1e6 ? "-" : [format %.2f $slack]}
}

proc clock_latency {internal} {
  set found {}
  foreach clock {clk_core clk_fab pclk} {
    sta::redirect_string_begin
    if {$internal} {
      report_clock_latency -include_internal_latency -clock $clock
    } else {
      report_clock_latency -clock $clock
    }
    set text [sta::redirect_string_end]
    if {![regexp {rise -> rise.*?\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $text -> early late]} {
      error "check_views: no latency of $clock"
    }
    dict set found $clock [list $early $late]
  }
  return $found
}

proc write_results {file lines} {
  set channel [open $file.new w]
  puts $channel [join $lines \n]
  close $channel
  file rename -force $file.new $file
}

proc port_results {} {
  lmap port [budget_ports] {list $port [worst_slack $port max] [worst_slack $port min]}
}

proc read_results {file} {
  if {![file exists $file]} {
    error "check_views: no results in $file"
  }
  set channel [open $file]
  set found {}
  foreach line [split [string trim [read $channel]] \n] {
    dict set found [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $found
}

# Flat block from the netlist and SPEF views, under the constraints or under
# the SDC view
if {$session in {constraints flat}} {
  foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
  read_verilog [view $top.v]
  link_design $top
  read_spef [view ${top}_$label.spef]
  if {$session eq "constraints"} {
    set ::clock_tree_built 0
    read_sdc $::env(SDC_FUNC)
    set_propagated_clock [all_clocks]
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FUNC)
  } else {
    read_sdc [view ${top}_func_$label.sdc]
  }
  if {$session eq "flat"} {
    set slacks [port_results]
    unset_timing_derate
    write_results $results.latency [dict values [dict map {clock times} [clock_latency 0] {list $clock {*}$times}]]
    write_results $results.flat $slacks
  } else {
    write_results $results.constraints [port_results]
  }
  puts "check_views: $session timing at $label written to $results.$session"
  exit
}

# Empty top of the block's outline, with the LEF and Liberty views as a macro
set lef [view $top.lef]
set channel [open $lef]
set lef_text [read $channel]
close $channel
if {![regexp {MACRO\s+(\S+).*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef_text -> macro width height] || $macro ne $top} {
  puts "FAIL $lef holds no macro $top with a size"
  error "check_views: unreadable LEF"
}
read_lef $lef
read_liberty [view ${top}_$label.lib]

set channel [open [view $top.v]]
set declarations {}
set names {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[[0-9]+:[0-9]+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend declarations "  $direction $range$name;"
    lappend names $name
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
close $channel
set top_netlist $output.top.v
set channel [open $top_netlist w]
puts $channel "module ${top}_top ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $top u_block ([join [lmap name $names {format .%s(%s) $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top_netlist
link_design ${top}_top

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] -site $::env(PLACE_SITE)
set block [ord::get_db_block]
set inst [$block findInst u_block]
$inst setOrigin 0 0
$inst setPlacementStatus FIRM

set failures 0
proc check {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL $text"
    incr failures
  }
}

# Views against one another
set def_area ""
set channel [open $::env(FINAL_DEF)]
while {[gets $channel line] >= 0} {
  if {[regexp {^DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $line -> x y]} {
    set def_area [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    break
  }
}
close $channel
check [expr {$def_area eq [list $width $height]}] "LEF outline $width x $height um, final layout [join $def_area { x }] um"
set port_names [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
set macro_pins [lsort [lmap mterm [[[ord::get_db] findMaster $top] getMTerms] {$mterm getName}]]
set macro_pins [lsearch -all -inline -not -regexp $macro_pins {^(VDD|VSS)$}]
check [expr {$port_names eq $macro_pins}] "[llength $macro_pins] LEF pins, [llength $port_names] netlist ports"
check [expr {[llength [get_pins u_block/*]] == [llength $port_names]}] "[llength [get_pins u_block/*]] Liberty pins linked"
set channel [open [view $top.gds] rb]
set head [read $channel 4]
close $channel
check [expr {$head eq "\x00\x06\x00\x02"}] "GDS opens with its header record"
set channel [open [view ${top}_hold_fix.rpt]]
check [regexp -line {^total\s} [read $channel]] "hold-fix report holds its total"
close $channel

# Port timing of the model against the flat block
read_sdc [view ${top}_func_$label.sdc]
write_results $output.model [port_results]
set flat [read_results $results.flat]
set constrained [read_results $results.constraints]
set model [read_results $output.model]
check [expr {[dict keys $flat] eq [dict keys $constrained] && [dict keys $flat] eq [dict keys $model]}] \
  "[dict size $model] ports with a budget in each reading"

set report [open $output.rpt w]
puts $report "$views at $label, func: worst slack (ps) of each port under its budget"
puts $report [format "%-16s %-5s %10s %10s %10s %8s %8s" port check constraints flat_sdc liberty sdc_diff lib_diff]
set compared 0
set worst_model 1e9
set worst_sdc 0.0
set most_optimistic 0.0
set most_pessimistic 0.0
foreach port [dict keys $flat] {
  foreach check {setup hold} index {0 1} {
    set values [lmap table [list $constrained $flat $model] {lindex [dict get $table $port] $index}]
    lassign $values constraint_slack flat_slack model_slack
    if {[llength [lsearch -all $values -]] == 3} continue
    if {"-" in $values} {
      puts $report [format "%-16s %-5s %10s %10s %10s" $port $check {*}$values]
      check 0 "$port $check timed in one reading and not in another"
      continue
    }
    incr compared
    set sdc_diff [expr {$flat_slack - $constraint_slack}]
    set lib_diff [expr {$model_slack - $flat_slack}]
    puts $report [format "%-16s %-5s %10.2f %10.2f %10.2f %+8.2f %+8.2f" $port $check {*}$values $sdc_diff $lib_diff]
    set worst_model [expr {min($worst_model, $model_slack)}]
    if {abs($sdc_diff) > abs($worst_sdc)} { set worst_sdc $sdc_diff }
    set most_optimistic [expr {max($most_optimistic, $lib_diff)}]
    set most_pessimistic [expr {min($most_pessimistic, $lib_diff)}]
    if {abs($sdc_diff) > $sdc_tolerance} {
      check 0 [format "%s %s: the SDC view moves slack by %+.2f ps" $port $check $sdc_diff]
    }
    if {$lib_diff > $optimism || $lib_diff < -$pessimism} {
      check 0 [format "%s %s: the Liberty view is %+.2f ps off the flat block" $port $check $lib_diff]
    }
    if {$model_slack < 0} {
      check 0 [format "%s %s: %.2f ps of slack under its budget" $port $check $model_slack]
    }
  }
}

# Insertion of the clock pins, without derates, against the flat block's
set flat_latency [read_results $results.latency]
unset_timing_derate
puts $report ""
puts $report [format "%-10s %10s %10s %10s %10s" clock flat_early lib_early flat_late lib_late]
foreach {clock times} [clock_latency 1] {
  lassign $times lib_early lib_late
  lassign [dict get $flat_latency $clock] flat_early flat_late
  puts $report [format "%-10s %10.2f %10.2f %10.2f %10.2f" $clock $flat_early $lib_early $flat_late $lib_late]
  foreach side {early late} {
    set diff [expr {[set lib_$side] - [set flat_$side]}]
    if {abs($diff) > $optimism} {
      check 0 [format "%s %s insertion: the Liberty view is %+.2f ps off the flat block" $clock $side $diff]
    }
  }
}
close $report
puts [read [open $output.rpt]]

check [expr {$compared > 0}] "$compared port checks compared, worst slack [format %.2f $worst_model] ps"
check 1 [format "largest differences: SDC view %+.2f ps (at most %s), Liberty view %+.2f and %+.2f ps (from -%s to +%s)" \
  $worst_sdc $sdc_tolerance $most_pessimistic $most_optimistic $pessimism $optimism]
if {$failures} {
  error "check_views: $failures failures at $label"
}
puts "check_views: views at $label read back within tolerance"

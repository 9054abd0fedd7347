# Hold buffers and delay cells by what they serve, one corner a session

# The corners are timed apart because, with both loaded, the port budgets
# take one reference register for the two of them, which sign-off does not.
# The fast session charges every cell and lists it for the slow one, which
# adds its own slacks, writes the table and judges the area.
set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read_corner.tcl
source [file join [file dirname [info script]] scan_trace.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir $::env(REPORT_DIR)
set name $::env(CHECK_NAME)
set modes {func scan_shift}
array set scene_of [list func func_$corner scan_shift shift_$corner]

proc area_of {master} {
  global dbu
  expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

# A path through the pin in each group, of which the worst
proc worst_path {pin scene} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -scenes $scene -through $pin -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc slack_text {path} {
  expr {$path eq "" ? "-" : [format %.1f [get_property $path slack]]}
}

# Standard-cell area, and the hold repair's buffers (hold*) and the ECO's
# delay cells (eco_hold*). Spare cells are no part of the logic that the
# budget is set against.
set cell_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $::env(FILL_CELLS)} continue
  if {[string match spare_* [$inst getName]]} continue
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {^(hold[0-9]+|eco_hold.*)$} [$inst getName]]} {
    lappend hold_cells $inst
  }
}

if {$corner eq "fast"} {
  # Tree of each register
  set tree_of {}
  foreach clock {clk_core clk_fab pclk} {
    foreach pin [all_registers -clock $clock -clock_pins] {
      dict set tree_of [get_full_name [get_cells -of_objects $pin]] $clock
    }
  }
  proc tree {pin} {
    global tree_of
    set cell [get_full_name [get_cells -of_objects $pin]]
    expr {[dict exists $tree_of $cell] ? "[dict get $tree_of $cell] tree" : "inputs"}
  }

  # Chain of each scan flop, followed from its scan_in port
  set chain_of {}
  set chain_group {}
  for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
    set bterm [$block findBTerm "scan_in\[$index\]"]
    if {$bterm eq "NULL"} {
      error "report_hold_fix: no port scan_in\[$index\]"
    }
    set net [$bterm getNet]
    while {$net ne "NULL" && [set flop [next_scan_flop $net 0]] ne "NULL"} {
      set flop_name [get_full_name [sta::db_inst_to_sta $flop]]
      dict set chain_group $index "scan chain $index ([dict get $tree_of $flop_name])"
      dict set chain_of $flop_name [dict get $chain_group $index]
      set net [[$flop findITerm QN] getNet]
    }
  }
  puts "report_hold_fix: [dict size $chain_of] scan flops on $::env(SCAN_CHAINS) chains"

  # What each cell serves
  # A cell is charged to the fast hold path through it with the least slack
  # in either mode. A path that ends on an SI pin or a scan_out port serves a
  # scan segment of its chain, one that ends on a macro serves that macro pin,
  # and any other the pair of launch and capture domains. In scan_shift all
  # domains run on scan_clk, so there the pair is named by the trees that the
  # ends hang from.
  set list [open $::env(HOLD_FIX_LIST).new w]
  puts $list "# $stage_input"
  foreach inst $hold_cells {
    set output [get_pins [$inst getName]/Y]
    set path ""
    set slacks {}
    foreach mode $modes {
      set found [worst_path $output $scene_of($mode)]
      lappend slacks [slack_text $found]
      if {$found ne "" && ($path eq "" || [get_property $found slack] < [get_property $path slack])} {
        set path $found
        set path_mode $mode
      }
    }
    if {$path eq ""} {
      set group "no timed path"
    } else {
      set end [get_property $path endpoint]
      set end_cell [get_cells -of_objects $end]
      if {[get_property $end is_port]} {
        set port [get_full_name $end]
        if {[regexp {^scan_out\[([0-9]+)\]$} $port -> index]} {
          set group [dict get $chain_group $index]
        } else {
          regsub {\[[0-9]+\]$} $port {} port
          set group "output $port"
        }
      } elseif {[get_property $end_cell is_macro]} {
        regsub {\[[0-9]+\]$} [get_name $end] {} pin_name
        set group "macro [get_full_name $end_cell] ([get_property $end_cell ref_name]) pin $pin_name"
      } elseif {[get_name $end] eq "SI"} {
        set flop [get_full_name $end_cell]
        set group [expr {[dict exists $chain_of $flop] ? [dict get $chain_of $flop] : "scan SI off every chain"}]
      } elseif {$path_mode eq "func"} {
        set group "[get_name [get_property $path startpoint_clock]] -> [get_name [get_property $path endpoint_clock]]"
      } else {
        set group "shift [tree [get_property $path startpoint]] -> [tree $end]"
      }
    }
    puts $list [join [list [$inst getName] [format %.4f [area_of [$inst getMaster]]] $group {*}$slacks] \t]
  }
  close $list
  file rename -force $::env(HOLD_FIX_LIST).new $::env(HOLD_FIX_LIST)
  puts "report_hold_fix: [llength $hold_cells] hold cells charged at the fast corner in $::env(HOLD_FIX_LIST)"
  exit
}

# Slow session: the fast list, checked against this database
set fast_list $::env(HOLD_FIX_LIST)
if {![file exists $fast_list]} {
  error "report_hold_fix: no fast-corner list $fast_list"
}
set channel [open $fast_list]
set lines [split [string trim [read $channel]] \n]
close $channel
if {[lindex $lines 0] ne "# $stage_input"} {
  error "report_hold_fix: $fast_list was written from [lindex $lines 0], not $stage_input"
}
set fast {}
foreach line [lrange $lines 1 end] {
  lassign [split $line \t] cell area group func_fast shift_fast
  dict set fast $cell [list $area $group $func_fast $shift_fast]
}
if {[lsort [dict keys $fast]] ne [lsort [lmap inst $hold_cells {$inst getName}]]} {
  error "report_hold_fix: the hold cells of $fast_list differ from those of $stage_input"
}

# Group totals and worst slacks
proc worse {old new} {
  if {$new eq "-"} { return $old }
  if {$old eq "-"} { return $new }
  expr {$new < $old ? $new : $old}
}
set groups {}
foreach inst $hold_cells {
  set cell [$inst getName]
  lassign [dict get $fast $cell] area group func_fast shift_fast
  set output [get_pins $cell/Y]
  set func_slow [slack_text [worst_path $output $scene_of(func)]]
  set shift_slow [slack_text [worst_path $output $scene_of(scan_shift)]]
  if {![dict exists $groups $group]} {
    dict set groups $group {0 0.0 - - - -}
  }
  lassign [dict get $groups $group] count total worst_func_slow worst_func_fast worst_shift_slow worst_shift_fast
  dict set groups $group [list [incr count] [expr {$total + $area}] \
    [worse $worst_func_slow $func_slow] [worse $worst_func_fast $func_fast] \
    [worse $worst_shift_slow $shift_slow] [worse $worst_shift_fast $shift_fast]]
}

set total 0.0
set report [open $report_dir/$name.rpt w]
puts $report "$stage_input, $wires wires"
puts $report "hold slack (ps) of the paths through each group's cells, at SS and FF in each mode"
set row "%-62s %6s %9s %7s %8s %8s %8s %8s"
puts $report [format $row served cells area_um2 share func_SS func_FF shift_SS shift_FF]
foreach group [lsort -dictionary [dict keys $groups]] {
  set worst [lassign [dict get $groups $group] count area]
  set total [expr {$total + $area}]
  puts $report [format $row $group $count [format %.2f $area] [format %.2f%% [expr {100 * $area / $cell_area}]] {*}$worst]
}
set share [expr {100 * $total / $cell_area}]
puts $report [format $row total [llength $hold_cells] [format %.2f $total] [format %.2f%% $share] "" "" "" ""]
puts $report [format "standard-cell area %.1f um2, budget %s%%" $cell_area $::env(HOLD_AREA_LIMIT)]
close $report
puts [read [open $report_dir/$name.rpt]]

if {$share > $::env(HOLD_AREA_LIMIT)} {
  puts [format "FAIL hold-fix area %.2f%% over %s%%" $share $::env(HOLD_AREA_LIMIT)]
  error "report_hold_fix: over budget"
}
puts "report_hold_fix: hold-fix area within budget"

# Hold-fix area by what it serves, against its share of standard-cell area
#
# Hold cells are the hold repair's buffers (hold*) and the delay cells of the
# ECO (eco_hold*). Each is charged to the fast-corner hold path through it
# with the least slack in either mode: a scan segment when the path ends on an SI pin, a macro pin when it ends
# on a macro, and otherwise the pair of launch and capture domains. In
# scan_shift all domains run on scan_clk, so there the pair is named by the
# clock trees that the two ends hang from.

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read_scenes.tcl
if {[design_is_routed]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_of {master} {
  global dbu
  expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}
}

# Tree of each register, for names in scan_shift
set_scene func_slow
set tree_of {}
foreach clock {clk_core clk_fab pclk} {
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict set tree_of [get_full_name [get_cells -of_objects $pin]] $clock
  }
}
proc tree {pin} {
  global tree_of
  set cell [get_full_name [get_cells -of_objects $pin]]
  expr {[dict exists $tree_of $cell] ? [dict get $tree_of $cell] : "port"}
}

set cell_area 0.0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] in $::env(FILL_CELLS)} continue
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {^(hold[0-9]+|eco_hold.*)$} [$inst getName]]} {
    lappend hold_cells $inst
  }
}

set groups {}
foreach inst $hold_cells {
  set output [get_pins [$inst getName]/Y]
  set path ""
  foreach scene {func_fast shift_fast} {
    set paths [find_timing_paths -path_delay min -scenes $scene -through $output -group_path_count 1]
    if {![llength $paths]} continue
    if {$path eq "" || [get_property [lindex $paths 0] slack] < [get_property $path slack]} {
      set path [lindex $paths 0]
      set mode [expr {$scene eq "func_fast" ? "func" : "scan_shift"}]
    }
  }
  if {$path eq ""} {
    set group "no timed path"
  } else {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set end_cell [get_cells -of_objects $end]
    if {[get_property $end is_port]} {
      regsub {\[[0-9]+\]$} [get_full_name $end] {} port_name
      set group "$mode port $port_name"
    } elseif {[get_property $end_cell is_macro]} {
      regsub {\[[0-9]+\]$} [get_name $end] {} pin_name
      set group "macro pin [get_property $end_cell ref_name]/$pin_name"
    } elseif {[get_name $end] eq "SI"} {
      set group "scan segment [tree $end]"
    } elseif {$mode eq "func"} {
      set launch [get_name [get_property $path startpoint_clock]]
      set capture [get_name [get_property $path endpoint_clock]]
      set group "domains $launch -> $capture"
    } else {
      set group "shift domains [tree $start] -> [tree $end]"
    }
  }
  dict lappend groups $group [area_of [$inst getMaster]]
}

set total 0.0
set report [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt w]
puts $report [format "%-48s %7s %10s %8s" "served" cells area_um2 share]
foreach group [lsort [dict keys $groups]] {
  set areas [dict get $groups $group]
  set area [tcl::mathop::+ 0.0 {*}$areas]
  set total [expr {$total + $area}]
  puts $report [format "%-48s %7d %10.2f %7.2f%%" $group [llength $areas] $area [expr {100 * $area / $cell_area}]]
}
set share [expr {100 * $total / $cell_area}]
puts $report [format "%-48s %7d %10.2f %7.2f%%" total [llength $hold_cells] $total $share]
puts $report [format "standard-cell area %.1f um2, budget %s%%" $cell_area $::env(HOLD_AREA_LIMIT)]
close $report
puts [read [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt]]

if {$share > $::env(HOLD_AREA_LIMIT)} {
  puts [format "FAIL hold-fix area %.2f%% over %s%%" $share $::env(HOLD_AREA_LIMIT)]
  error "report_hold_fix: over budget"
}
puts "report_hold_fix: hold-fix area within budget"

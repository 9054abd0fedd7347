# Insertion delay and skew of every clock domain, both modes at both corners
#
# Insertion is the latest rising arrival at a sink, derates included, and
# skew the spread of those arrivals over the domain's register and macro
# clock pins. In scan_shift, scan_clk is one domain over all three trees.

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read_scenes.tcl
if {[design_is_routed]} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set wires extracted
} elseif {[catch {estimate_parasitics -global_routing}]} {
  estimate_parasitics -placement
  set wires "placement estimate"
} else {
  set wires "global route estimate"
}

set insertion_limit $::env(INSERTION_BUDGET)
set skew_limit $::env(SKEW_LIMIT)
set insertion_clocks {clk_core clk_fab}

proc late_rise {pin scene clock} {
  with_output_to_variable text {report_arrival -scene $scene $pin}
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    error "check_clock_tree: no $clock arrival at [get_full_name $pin] in $scene"
  }
  return $late
}

set failures 0
set report [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt w]
puts $report "$stage_input, $wires wires"
puts $report [format "%-11s %-9s %6s %10s %10s %8s  %s" scene clock sinks insertion earliest skew "latest sink"]
foreach scene {func_slow func_fast shift_slow shift_fast} {
  set_scene $scene
  foreach clock [lsort [lmap item [all_clocks] {get_name $item}]] {
    set latest -1e9
    set earliest 1e9
    set latest_pin ""
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
      error "check_clock_tree: $clock reaches no sink in $scene"
    }
    foreach pin $pins {
      set time [late_rise $pin $scene $clock]
      if {$time > $latest} {
        set latest $time
        set latest_pin [get_full_name $pin]
      }
      set earliest [expr {min($earliest, $time)}]
    }
    set skew [expr {$latest - $earliest}]
    puts $report [format "%-11s %-9s %6d %10.1f %10.1f %8.1f  %s" $scene $clock [llength $pins] $latest $earliest $skew $latest_pin]
    if {$clock in $insertion_clocks && $latest > $insertion_limit} {
      puts [format "FAIL %s %s insertion %.1f ps over %d ps at %s" $scene $clock $latest $insertion_limit $latest_pin]
      incr failures
    }
    if {$skew > $skew_limit} {
      puts [format "FAIL %s %s skew %.1f ps over %d ps" $scene $clock $skew $skew_limit]
      incr failures
    }
  }
}
close $report
puts [read [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt]]

if {$failures} {
  error "check_clock_tree: $failures failures"
}
puts "check_clock_tree: insertion and skew within limits"

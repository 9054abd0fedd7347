# Setup of every clock gate's enable at SS under one grade's constraints

set stage_input $::env(STAGE_INPUT)
set period $::env(GRADE_PERIOD)

set ::env(CHECK_CORNER) slow
source $::env(FLOW_DIR)/read_corner.tcl

set loaded [get_property [get_clocks clk_core] period]
if {abs($loaded - $period) > 0.5} {
  error "report_gate_enables: $::env(SDC_FUNC) sets clk_core to $loaded ps, not $period ps"
}

# Flops behind a gate, through the buffers of its gated net
proc gated_flops {inst} {
  set flops {}
  set nets [list [[$inst findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      if {[$master isSequential]} {
        lappend flops $load
      } elseif {[string match BUF* [$master getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  return $flops
}

proc worst_setup {pins} {
  set worst ""
  foreach path [find_timing_paths -path_delay max -scenes func_slow -to $pins -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set rows {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} continue
  set flops [gated_flops $inst]
  if {[llength $flops] == 0} {
    error "report_gate_enables: [$inst getName] gates no flop"
  }
  set group [string map {\\ {}} [[lindex $flops 0] getName]]
  set group [regsub -all {\[[0-9]+\]} [regsub {\$_DFF.*$} $group {}] {[]}]
  set enable [worst_setup [get_pins [$inst getName]/ENA]]
  if {$enable eq ""} {
    error "report_gate_enables: no timed path to [$inst getName]/ENA"
  }
  set data_pins [lmap flop $flops {get_pins [$flop getName]/D}]
  set data [worst_setup $data_pins]
  lappend rows [list [string map {\\ {}} [$inst getName]] $group [llength $flops] $enable $data]
}

set report [open $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt w]
puts $report "Clock gate enables at SS, clk_core at $period ps ($::env(SDC_FUNC)), parasitics $wires"
puts $report [format "\n%-44s %-48s %6s %10s %10s" gate group flops enable_ps data_ps]
set worst ""
foreach row [lsort -real -index 3 $rows] {
  lassign $row name group count enable data
  puts $report [format "%-44s %-48s %6d %10.1f %10s" $name $group $count $enable \
    [expr {$data eq "" ? "-" : [format %.1f $data]}]]
  if {$worst eq "" || $enable < $worst} {
    set worst $enable
  }
}
close $report
puts [format "report_gate_enables: %d gates, worst enable slack %.1f ps at %d ps" [llength $rows] $worst $period]

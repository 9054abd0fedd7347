# Trial clock tree on the placement, to check the insertion budget of clk_core
#
# clk_core may take 350 ps from its pin to the register clock pins at the slow
# corner: 45 ps in the root mux, 120 in the trunk and 185 in the tree below
# the combine buffer. The trial uses the stock tree builder, so the trunk and
# tree figures are read off its result: the trunk is the path to the first
# buffer that feeds more than one buffer, and the tree is what lies below it.

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read.tcl

# Clock wires on M5 and above, not the platform's blend
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# The port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

global_connect
write_db $::env(STAGE_OUTPUT)

set report $::env(REPORT_DIR)/cts_trial
source $::env(FLOW_DIR)/report_timing.tcl
report_clock_latency -clocks {clk_core clk_fab pclk} -include_internal_latency -digits 1 > $report.latency.rpt
report_clock_skew -setup -clocks {clk_core clk_fab pclk} -digits 1 >> $report.latency.rpt
report_cts -out_file $report.cts.rpt

# Insertion split of clk_core
# Late rise arrivals at the slow corner. The root mux is the AO22 cell of the
# clock mux wrapper, whose A1 input takes clk_core. The trunk runs from its
# output through cells that each drive a single cell, and the tree is
# everything below.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival $pin}
  if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "cts_trial: no clk_core arrival at [get_full_name $pin]"
  }
  return $late
}

proc single_cell_load {pin} {
  set loads {}
  foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
    lappend loads $load
  }
  if {[llength $loads] != 1} {
    return ""
  }
  return [lindex $loads 0]
}

set mux [get_cells u_clk_core_mux.u_mux]
set load [get_pins u_clk_core_mux.u_mux/A1]
set mux_out [get_pins -of_objects $mux -filter "direction == output"]
set trunk_end $mux_out
while {[set next [single_cell_load $trunk_end]] ne ""} {
  set cell [get_cells -of_objects $next]
  if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} break
  set trunk_end [get_pins -of_objects $cell -filter "direction == output"]
}

set sinks {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_macro]} continue
  lappend sinks [rise_arrival $pin]
}
set mux_delay [expr {[rise_arrival $mux_out] - [rise_arrival $load]}]
set trunk_delay [expr {[rise_arrival $trunk_end] - [rise_arrival $mux_out]}]
set latest [tcl::mathfunc::max {*}$sinks]
set earliest [tcl::mathfunc::min {*}$sinks]
set mean [expr {[tcl::mathop::+ {*}$sinks] / [llength $sinks]}]
set tree_delay [expr {$latest - [rise_arrival $trunk_end]}]

set split [open $report.insertion.rpt w]
puts $split [format "%-28s %8s %8s" part trial_ps budget_ps]
puts $split [format "%-28s %8.1f" "pin to the root mux" [rise_arrival $load]]
puts $split [format "%-28s %8.1f %8d" "root mux [get_full_name $mux]" $mux_delay 45]
puts $split [format "%-28s %8.1f %8d" "trunk to [get_full_name $trunk_end]" $trunk_delay 120]
puts $split [format "%-28s %8.1f %8d" "tree to the latest flop" $tree_delay 185]
puts $split [format "%-28s %8.1f %8d" "insertion, latest flop" $latest $::env(INSERTION_BUDGET)]
puts $split [format "%-28s %8.1f" "insertion, mean flop" $mean]
puts $split [format "%-28s %8.1f" "insertion, earliest flop" $earliest]
puts $split [format "%-28s %8d" "register sinks" [llength $sinks]]
close $split

# Setup and hold repair behind the tree, both modes at both corners

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read_scenes.tcl

estimate_parasitics -placement
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Line store write data
# The word lanes repeat every 32 bits, so one net reaches two write-data
# pins of a line store macro 4.6 um apart on the same edge. The 32 such nets
# of a macro ran side by side down its edge on M5, where the router left
# spacing faults in two runs of four. Each such pin of the upper half gets a
# buffer of its own beside it.
source $::env(FLOW_DIR)/clock_nets.tcl
keep_clock_network
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split 0
foreach macro {u_core.u_line_store.u_line_even.u_macro u_core.u_line_store.u_line_odd.u_macro} {
  set inst [$block findInst $macro]
  for {set bit 32} {$bit < 64} {incr bit} {
    set iterm [$inst findITerm "wdata_in\[$bit\]"]
    set shared 0
    foreach other [[$iterm getNet] getITerms] {
      if {[$other getInst] eq $inst && [[$other getMTerm] getName] ne [[$iterm getMTerm] getName]} {
        set shared 1
      }
    }
    if {!$shared} continue
    lassign [beside_macro_pin $iterm] x y
    insert_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} "$macro/wdata_in\[$bit\]"]] \
      -buffer_cell [get_lib_cells */$::env(PORT_BUFFER)] -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name line_wdata -net_name line_wdata_net
    incr split
  }
}
puts "cts_repair: $split line store write-data pins buffered apart"

# Primitive inputs
# The primitive inputs have a minimum delay of 0 ps and their registers are
# clocked after the mean arrival, so they need hold delay. Some of the same
# nets feed the prim_ready decode, the tightest setup path of the block. The
# nets between the primitive ports and the prim_ready register are kept from
# repair, so that hold delay goes onto the input registers' own branches,
# behind the fork.
set ready_register [get_cells u_core.u_prim_in.ready_q*]
if {[llength $ready_register] != 1} {
  error "cts_repair: expected one prim_ready register, found [llength $ready_register]"
}
set from_ports {}
foreach pin [get_fanout -from [get_ports {prim_valid prim_data*}] -flat] {
  dict set from_ports [get_full_name $pin] 1
}
set decode_nets {}
foreach pin [get_fanin -to [get_pins [get_full_name $ready_register]/D] -flat] {
  if {[dict exists $from_ports [get_full_name $pin]]} {
    dict set decode_nets [get_full_name [get_nets -of_objects $pin]] 1
  }
}
foreach net [dict keys $decode_nets] {
  set_dont_touch [get_nets [string map {[ \\[ ] \\]} $net]]
}
puts "cts_repair: [dict size $decode_nets] nets from the primitive ports to prim_ready kept from repair"
estimate_parasitics -placement

repair_design -slew_margin $::env(ELECTRICAL_MARGIN) -cap_margin $::env(ELECTRICAL_MARGIN)
# The AXI input budgets count from the mean clk_fab arrival, which the
# FIFO queue's gated flops set later than on release 1.4, so setup repair
# times clk_fab with a larger uncertainty and the constraints are read again
# after it
set_mode func
set_clock_uncertainty -setup $::env(CLK_FAB_REPAIR_UNCERTAINTY) [get_clocks clk_fab]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_pin_swap
read_modes
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
detailed_placement
check_placement -verbose

global_connect
write_db $::env(STAGE_OUTPUT)

estimate_parasitics -placement
set report $::env(REPORT_DIR)/cts_repair
source $::env(FLOW_DIR)/report_scenes.tcl

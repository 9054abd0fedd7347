# Electrical repair after global placement

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read.tcl

estimate_parasitics -placement

# Port buffers
# Every port that switches meets a buffer first. buffer_ports passes over
# clocks and the ports that case analysis holds in the functional mode, and
# test_mode, scan_en, scan_in and scan_out switch in scan shift, so these get
# theirs from insert_buffer.
buffer_ports -inputs -outputs
set buffer_cell [get_lib_cells */$::env(PORT_BUFFER)]
foreach port [get_ports {test_mode scan_en scan_in[*] scan_out[*]}] {
  set net [get_nets -of_objects $port]
  set pins [get_pins -of_objects $net]
  if {[llength $pins] == 1 && [get_property [get_cells -of_objects $pins] is_buffer]} continue
  set name [regsub -all {[^A-Za-z0-9]+} [get_name $port] _]
  insert_buffer -net $net -buffer_cell $buffer_cell -buffer_name port_$name -net_name port_${name}_net
}

# scan_en fans out to every flop but is constant in the functional mode, so
# repair would pass it over. Its case analysis is lifted for the repair, which
# then builds the buffer tree that shift needs.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Port nets are kept from later repair, whose buffer removal took the port
# buffer off rst_fab_n. The buffers themselves may still be resized.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_fab pclk scan_clk}} continue
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

repair_tie_fanout -separation 2 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 2 TIEHIx1_ASAP7_75t_R/H

global_connect
write_db $::env(STAGE_OUTPUT)

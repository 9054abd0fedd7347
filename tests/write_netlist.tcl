# Netlist of a stage database for gate-level simulation

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/read.tcl

# Taps, fill and decaps carry no logic and have no simulation model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      lappend physical $name
    }
  }
}

write_verilog -remove_cells $physical $::env(SIM_NETLIST)
puts "write_netlist: [file tail $::env(SIM_NETLIST)] from [file tail $stage_input]"

# Synthesis of jwaneng_tlw with gatesyn, run as: gatesyn tools/synth.tcl

set top $::env(TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# Libraries, slow corner, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, so every register maps to DFFHQN and takes SDFH
# after the floorplan. Scan cells and clock gates stay out of the mapping, and
# the clock gates that the RTL instantiates are kept as written.
set_dont_use $::env(SYNTH_DONT_USE)

# Sources
set channel [open $::env(SYNTH_FILE_LIST)]
set sources {}
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string match "-I*" $line]} {
    read_rtl -include [string range $line 2 end]
  } else {
    lappend sources $line
  }
}
close $channel
read_rtl -top $top {*}$sources

# Registers as written
# Sign-off follows every register of the RTL by name, so none may be joined,
# dropped for being constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# Netlist and reports
write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 -group_path_count 5 -fields {fanout} > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns > $out/tns.rpt

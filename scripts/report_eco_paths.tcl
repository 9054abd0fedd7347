# Paths of an ECO's changed nets at one corner, in both modes, and the clock
# pins of its new registers, for the run record

set layout $::env(STAGE_INPUT)
set corner $::env(CHECK_CORNER)
set report $::env(REPORT_DIR)/$::env(CHECK_NAME).rpt
if {$corner ni {slow fast}} {
  error "report_eco_paths: CHECK_CORNER must be slow or fast, not '$corner'"
}
set delay [dict get {slow max fast min} $corner]

# Kit views and the layout
source [file dirname [info script]]/read_def_corner.tcl

# The patch's nets and registers
set nets {}
set registers {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  if {[lindex $fields 0] eq "net"} {
    lappend nets [lindex $fields 1]
  } elseif {[lindex $fields 0] eq "pin" && [lindex $fields 2] eq "CLK"} {
    lappend registers [lindex $fields 1]
  }
}
close $patch

set channel [open $report w]
foreach {mode sdc} [list func $::env(SDC_FUNC) scan_shift $::env(SDC_SHIFT)] {
  set ::clock_tree_built 0
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set ::clock_tree_built 1
  read_sdc $sdc

  # Worst path through each changed net that carries one
  set worst {}
  foreach name $nets {
    set net [get_nets -quiet $name]
    if {$net eq ""} continue
    set paths [find_timing_paths -through $net -path_delay $delay -group_path_count 1]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    lappend worst [list [get_property $path slack] $name [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  puts $channel "# $mode at $corner, [dict get {max setup min hold} $delay], worst path through each changed net (slack ps, net, from, to)"
  foreach row [lsort -real -index 0 $worst] {
    puts $channel [format "%10.2f  %-26s %s -> %s" {*}$row]
  }
  puts "report_eco_paths: $mode [dict get {max setup min hold} $delay] at $corner, worst [format %.2f [lindex [lsort -real -index 0 $worst] 0 0]] ps over [llength $worst] nets"

  # Clock pins of the new registers
  foreach register $registers {
    set pin [get_pins $register/CLK]
    puts $channel [format "# %s %s/CLK slew %.2f ps, arrival %.2f ps" $mode $register \
      [get_property $pin slew_max_rise] [get_property $pin arrival_max_rise]]
  }
}
close $channel

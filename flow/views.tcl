# Hand-off views of the final layout, one corner and mode a session
#
# With several corners loaded, a timing model takes the slow clock-to-output
# into the fast view, which hides hold at the top, so every Liberty view is
# written in a session of its own. Its SDC drops set_driving_cell, since the
# model would count the port's driver into every arc. The SDC views keep it.

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set kind $::env(VIEW_KIND)
set views $::env(VIEWS_DIR)
set top $::env(TOP)
set label [dict get {slow SS fast FF} $corner]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
set libs [concat $::env(CELL_LIBS) $::env(CLOCK_LIBS)]
if {$corner eq "fast"} {
  set libs [string map {_SS_ _FF_} $libs]
}
foreach lib [concat $libs $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(STAGE_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints, without port drivers for a timing model. The functional
# views are of the layout's own constraints (speed grade 1250), and func_1125
# gives the constraint views of the 1.125 GHz grade.
set sdc [dict get [dict create func $::env(SDC_FUNC) func_1125 $::env(SDC_FUNC_1125) scan_shift $::env(SDC_SHIFT)] $mode]

# The project's sourced files are taken in, so that the driver lines of the
# shared part go too
proc sdc_lines {path} {
  set source [open $path]
  set text [read $source]
  close $source
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^\s*source\s+(constraints/\S+)\s*$} $line -> included]} {
      lappend lines {*}[sdc_lines $included]
    } else {
      lappend lines $line
    }
  }
  return $lines
}

if {$kind eq "liberty"} {
  set lines [sdc_lines $sdc]
  set sdc $views/$mode.$corner.undriven.sdc
  set plain [open $sdc w]
  foreach line $lines {
    if {![string match *set_driving_cell* $line]} {
      puts $plain $line
    }
  }
  close $plain
}

# Without -for_timing the extraction reaches the timer only through a SPEF
# read back, and a model written before that has no wires: its clk_core
# insertion came out 68 ps short at SS. The SDC views take the clock arrivals
# from the SPEF view instead, so that a top timing the netlist with that SPEF
# reads the same budgets. From the internal extraction they were up to 3 ps
# off.
set ::clock_tree_built 0
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$kind eq "constraints"} {
  read_spef $views/${top}_$label.spef
} else {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}
set ::clock_tree_built 1
read_sdc $sdc

# Rising arrival of a clock at a pin, early and late
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival [get_pins $pin]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "views: no rising clock arrival at $pin"
  }
  list $early $late
}

switch $kind {
  liberty {
    file delete $sdc
    write_timing_model -library_name ${top}_$label $views/${top}_$label.lib
    write_spef $views/${top}_$label.spef
  }
  constraints {
    # The port budgets count from a register near the mean clock arrival,
    # which a top cannot name. Each delay is moved onto the clock at the port
    # by that register's arrival at this corner, late for maxima and early
    # for minima, as the timer reads a reference pin. The macros' derates go
    # too, since the macros are inside.
    set expanded $views/$mode.$label.expanded.sdc
    write_sdc $expanded
    set channel [open $expanded]
    set text [read $channel]
    close $channel
    file delete $expanded
    set statements [lmap line [split [string map [list \\\n " "] $text] \n] {regsub -all { +} $line " "}]

    set boundary {}
    set output_shift {}
    set output_ports {}
    foreach line $statements {
      if {[regexp {^set_timing_derate .*get_lib_cells} $line]} continue
      if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> direction value clock side pin ports]} {
        lassign [clock_arrival $pin] early late
        set shift [expr {$side eq "max" ? $late : $early}]
        if {$direction eq "input"} {
          set value [expr {$value + $shift}]
        } else {
          set value [expr {$value - $shift}]
          if {$side eq "max"} {
            if {[dict exists $output_shift $clock] && abs([dict get $output_shift $clock] - $shift) > 0.001} {
              error "views: outputs of $clock count from more than one register"
            }
            dict set output_shift $clock $shift
            regexp {get_ports \{([^\}]*)\}} $ports -> names
            dict lappend output_ports $clock {*}$names
          }
        }
        set line [format "set_%s_delay %.4f -clock \[get_clocks {%s}\] -%s -add_delay %s" $direction $value $clock $side $ports]
      } elseif {[string match *get_pins* $line] || [string match *get_cells* $line]} {
        error "views: constraint inside the block: $line"
      }
      lappend boundary $line
    }

    # A reset's bound ignores clock latency, so on its paths to outputs the
    # shift is taken back by a bound of its own for each clock
    set bounds {}
    foreach line $boundary {
      if {[regexp {^set_max_delay -ignore_clock_latency (-from \[get_ports \{[^\}]+\}\]) ([-0-9.]+)$} $line -> from value]} {
        dict for {clock shift} $output_shift {
          lappend bounds [format "set_max_delay -ignore_clock_latency %s -to \[get_ports {%s}\] %.4f" \
            $from [dict get $output_ports $clock] [expr {$value - $shift}]]
        }
      }
    }

    set channel [open $views/${top}_${mode}_$label.sdc w]
    puts $channel "# Constraints of $top in $mode at $label on its ports, written by flow/views.tcl"
    puts $channel [join [concat $boundary $bounds] \n]
    close $channel
    puts "views: [llength $statements] statements, [llength $bounds] reset bounds to outputs"
  }
  layout {
    write_abstract_lef $views/$top.lef
    write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $views/$top.v
  }
}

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
# insertion came out 68 ps short at SS.
if {$kind ne "constraints"} {
  set ::clock_tree_built 0
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set ::clock_tree_built 1
  read_sdc $sdc
}

switch $kind {
  liberty {
    file delete $sdc
    write_timing_model -library_name ${top}_$label $views/${top}_$label.lib
    write_spef $views/${top}_$label.spef
  }
  constraints {
    # The router's timer gives a net held by case analysis no slew. OpenROAD,
    # the sign-off timer, gives it its full slew and lets that set the slew at
    # the output of the gate it feeds, so the root muxes' select (test_mode,
    # 220 to 305 ps at SS) makes every late clock arrival 2.3 ps later there.
    # The budgets are therefore read in OpenROAD, on the netlist and the
    # corner's SPEF view, as the sign-off run and a top read them.
    set reading {
      read_lef $::env(TECH_LEF)
      foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
      }
      foreach lib $::env(VIEW_LIBS) {
        read_liberty $lib
      }
      read_verilog $::env(VIEW_NETLIST)
      link_design $::env(TOP)
      read_spef $::env(VIEW_SPEF)
      set ::clock_tree_built 0
      read_sdc $::env(VIEW_SDC)
      set_propagated_clock [all_clocks]
      set ::clock_tree_built 1
      read_sdc $::env(VIEW_SDC)
      write_sdc -no_timestamp $::env(VIEW_EXPANDED)

      # Rising arrival at each reference register, early and late
      set channel [open $::env(VIEW_EXPANDED)]
      set text [read $channel]
      close $channel
      set pins {}
      foreach {match pin} [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}} $text] {
        lappend pins $pin
      }
      set channel [open $::env(VIEW_ARRIVALS) w]
      foreach pin [lsort -unique $pins] {
        sta::redirect_string_begin
        report_arrival -digits 4 [get_pins $pin]
        set report [sta::redirect_string_end]
        if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
          error "views: no rising clock arrival at $pin"
        }
        puts $channel [list $pin $early $late]
      }
      close $channel
    }
    set session $views/$mode.$label.reading
    set ::env(VIEW_LIBS) [concat $libs $::env(MACRO_LIBS)]
    set ::env(VIEW_NETLIST) $session.v
    set ::env(VIEW_SPEF) $views/${top}_$label.spef
    set ::env(VIEW_SDC) $sdc
    set ::env(VIEW_EXPANDED) $session.sdc
    set ::env(VIEW_ARRIVALS) $session.arrivals
    write_verilog -remove_cells [concat $::env(TAP_CELL) $::env(FILL_CELLS)] $session.v
    set channel [open $session.tcl w]
    puts $channel $reading
    close $channel
    if {[catch {exec openroad -no_splash -exit $session.tcl >@ stdout 2>@ stderr} message]} {
      file delete {*}[glob $session.*]
      error "views: OpenROAD's reading failed: $message"
    }

    # The port budgets count from a register near the mean clock arrival,
    # which a top cannot name. Each delay is moved onto the clock at the port
    # by that register's arrival at this corner, late for maxima and early
    # for minima, as the timer reads a reference pin. The macros' derates go
    # too, since the macros are inside.
    set channel [open $session.arrivals]
    set arrivals {}
    foreach line [split [string trim [read $channel]] \n] {
      dict set arrivals [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
    set channel [open $session.sdc]
    set text [read $channel]
    close $channel
    file delete {*}[glob $session.*]
    set statements [lmap line [split [string map [list \\\n " "] $text] \n] {regsub -all { +} $line " "}]

    set boundary {}
    set output_shift {}
    set output_ports {}
    foreach line $statements {
      if {[regexp {^set_timing_derate .*get_lib_cells} $line]} continue
      if {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
          $line -> direction value clock side pin ports]} {
        lassign [dict get $arrivals $pin] early late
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

# Path classes of clk_core endpoints, by the worst path's start and end,
# and the spare gates that a change at their ends would take
# An end takes the first class whose start or end patterns match.
set path_classes {
  {prim_ready decode} {} {*u_prim_in.ready_q*}
  {SRAM read} {*u_macro/*} {}
  {SRAM write} {} {*u_macro/*}
  {tag match and hit select} {} {*u_combine_match.*}
  {tail read and entry encode} {} {*u_combine_read.* *u_entry_encode.* *u_combine_tails.*}
  {write-out and records} {} {*u_line_writeout.* *u_line_store.* *u_state_log.* *u_heap_alloc.* *u_fifo.*}
  {primitive input} {} {*u_prim_in.* *u_level_select.*}
  {other} {} {}
}
proc path_class {classes start end} {
  foreach {name starts ends} $classes {
    set hit [expr {[llength $starts] == 0 && [llength $ends] == 0}]
    foreach pattern $starts {
      if {[string match $pattern $start]} {
        set hit 1
      }
    }
    foreach pattern $ends {
      if {[string match $pattern $end]} {
        set hit 1
      }
    }
    if {$hit} {
      return $name
    }
  }
}

# The spare NAND2 of every cluster
proc spare_nand_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_nand_1 [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "path_classes: no spare NAND2 in the layout"
  }
  return $found
}

# The spare gate nearest a point and its distance, in database units
proc nearest_spare_gate {spares x y} {
  set best ""
  set best_distance 0
  foreach spare $spares {
    lassign [$spare getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $spare
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# Cells that sizing leaves as they are, shared by the size stage and its check

# Nets that case analysis holds at 0 or 1 in either mode, as name -> mode
proc constant_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach mode {func scan_shift} {
    set_mode $mode
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [dict exists $nets [$net getName]]} continue
      set iterm [lindex [$net getITerms] 0]
      if {$iterm eq ""} continue
      if {[sta::pin_sim_logic_value [sta::db_to_sta_pin $iterm]] ne "X"} {
        dict set nets [$net getName] $mode
      }
    }
  }
  set_mode func
  return $nets
}

# Kind of each kept cell, as name -> spare, clock, constant, port or hold, in
# that order of precedence. Port cells are those on a net with a port, which
# takes in the input* and output* buffers and the scan and test buffers.
proc kept_cells {} {
  set block [ord::get_db_block]
  lassign [clock_network] clock_nets clock_cells
  set clock {}
  foreach inst $clock_cells {
    dict set clock [$inst getName] 1
  }
  set constant [constant_nets]

  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
    set on_constant 0
    set on_port 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      if {[dict exists $constant [$net getName]]} {
        set on_constant 1
      }
      if {[llength [$net getBTerms]]} {
        set on_port 1
      }
    }
    if {[string match spare_* $name]} {
      dict set kept $name spare
    } elseif {[dict exists $clock $name]} {
      dict set kept $name clock
    } elseif {$on_constant} {
      dict set kept $name constant
    } elseif {$on_port || [regexp {^(input|output|port_)} $name]} {
      dict set kept $name port
    } elseif {[regexp {^(hold|eco_hold)} $name] || [string match HB* $master]} {
      dict set kept $name hold
    }
  }
  return $kept
}

# Drive strength in a kit cell name: 1 for x1, 0.33 for xp33, 6.67 for x6p67
proc drive_strength {name} {
  if {![regexp {x(\d*)(?:p(\d+))?f?_ASAP7} $name -> whole fraction]} {
    error "kept_cells: no drive strength in $name"
  }
  expr {($whole eq "" ? 0 : $whole) + ($fraction eq "" ? 0 : "0.$fraction")}
}

# Cells of the same function and threshold voltage that the flow may use,
# with no more drive and a narrower footprint, narrowest first. XOR2x2 is
# narrower than XOR2x1, for example, and so is never taken for it.
proc narrower_cells {master_name} {
  set db [ord::get_db]
  set master [$db findMaster $master_name]
  set lib_cell [lindex [get_lib_cells */$master_name] 0]
  set vt [lindex [split $master_name _] end]
  set drive [drive_strength $master_name]
  set options {}
  foreach cell [sta::find_equiv_cells $lib_cell] {
    set name [get_name $cell]
    set other [$db findMaster $name]
    if {[lindex [split $name _] end] ne $vt || [get_property $cell dont_use] || $other eq "NULL"} continue
    if {[$other getHeight] != [$master getHeight] || [$other getWidth] >= [$master getWidth]} continue
    if {[drive_strength $name] > $drive} continue
    lappend options [list $name [$other getWidth]]
  }
  lmap option [lsort -integer -index 1 [lsort -index 0 $options]] {lindex $option 0}
}

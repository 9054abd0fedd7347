# Kit views at the slow corner, and the design from a netlist or a stage database

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

foreach lib [concat $::env(CELL_LIBS) $::env(CLOCK_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

if {[info exists stage_input] && [string match *.odb $stage_input]} {
  read_db $stage_input
  # A database written before the SLVT cells were in use lacks their LEF
  foreach lef $::env(CELL_LEFS) {
    if {[[ord::get_db] findLib [file rootname [file tail $lef]]] eq "NULL"} {
      read_lef $lef
    }
  }
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
}

read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# SLVT is kept for the clock network, which the tree step picks by name
set_dont_use *_ASAP7_75t_SL

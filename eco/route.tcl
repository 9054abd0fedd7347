# Route only the changed nets of a patched layout
#
# The router reroutes neighbours and clock trunks whatever their wire type,
# so in this scratch session every other net is made special, with its wires
# copied shape by shape into special wiring that the router must keep clear
# of. Only the changed nets' wiring is taken from this session.

source [file dirname [info script]]/read_layout.tcl
source [file dirname [info script]]/nets.tcl

set changed [read_changed_nets $::env(ECO_NETS)]
if {[dict size $changed] == 0} {
  error "route: no changed nets in $::env(ECO_NETS)"
}

# A bad case can leave some held nets free, which the router then takes up
set free {}
if {[info exists ::env(ECO_FREE_NETS)]} {
  foreach name $::env(ECO_FREE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "route: no net $name to leave free"
    }
    odb::dbWire_destroy [$net getWire]
    dict set free $name 1
  }
}

# Hold every other net
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set held 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $changed $name] || [dict exists $free $name]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "route: $held nets held as special wiring, [dict size $changed] changed nets and [dict size $free] free nets to route"

# Route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(ECO_REPORT_DIR)/route_drc.rpt -verbose 1

write_def $::env(ECO_OUTPUT_DEF)

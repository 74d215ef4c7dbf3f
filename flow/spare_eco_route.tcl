# ============================================================================
# spare_eco_route.tcl : changed nets routed with every other wire held
# ============================================================================

source [file dirname [info script]]/setup.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
setup_layers

set block [ord::get_db_block]
set out   $::env(STAGE_OUT)
set top   $::env(DESIGN_TOP)

set changed {}
set list [open $::env(ECO_NETS)]
foreach name [split [string trim [read $list]] "\n"] {
  dict set changed $name 1
}
close $list
if {[dict size $changed] == 0} {
  error "spare_eco_route: no changed net in $::env(ECO_NETS)"
}

# ----------------------------------------------------------------------------
# Held wires
# ----------------------------------------------------------------------------

# The router moves any regular wire near the ones it adds, so every net but
# the changed ones becomes a special net with its shapes as special wires,
# which the router only avoids. This session's result serves only for the
# changed nets' wiring.
set shape    [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
set held     0
set swires   {}
set held_nets {}
set shapes   0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    lappend swires $net $swire
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "spare_eco_route: $held nets held with $shapes shapes, [dict size $changed] nets to route"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15
global_route -allow_congestion
detailed_route -output_drc $out/route_drc.rpt -verbose 0

# The held shapes include patches narrower than the manufacturing grid
# allows in a special wire, which the DEF writer refuses, and none of them
# is taken from this session: they are removed before the changed nets'
# wiring is written.
foreach {net swire} $swires {
  odb::dbSWire_destroy $swire
}
foreach net $held_nets {
  $net clearSpecial
}
write_def $out/${top}_routes.def

# Release 1.1 routing of the edited nets

read_db $::env(ECO_EDIT_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set touched [split [string trim [read [open $::env(ECO_USED_NETS)]]] \n]
set bottom $::env(ECO_BOTTOM_LAYER)
set top $::env(ECO_TOP_LAYER)

# Remove the touched nets' old wiring
foreach name $touched {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Hold every other net as special wiring
# The router moves neighbouring wires and clock trunks whatever their wire
# type or dont_touch, so in this session every untouched net becomes a special
# net with its wires as special shapes, which the router keeps and routes
# around. Only the touched nets' wiring is taken back into the layout.
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $touched} {
    continue
  }
  $net setSpecial
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "ECO routing: $held nets held with $shapes shapes, [llength $touched] nets to route on $bottom to $top"

# Route the touched nets on the change's own layers
set_routing_layers -signal $bottom-$top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
write_def $::env(ECO_ROUTED_DEF)

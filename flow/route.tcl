# Routing preparation

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m4 [$tech findLayer M4]
set m5 [$tech findLayer M5]

# Block M5 along every macro's pin edge
# The kit's memories end their M4 supply stripes 0.024 um inside the pin
# edge, level with many pins. A via from M5 onto such a pin lands on M4
# beyond the pin and breaks spacing to the stripe or shorts to it (over a
# thousand markers at the survivor memories, whose M4 obstruction leaves
# the first 0.1 um open). With M5 blocked over the edge, the router enters
# every pin on M4 from outside the macro.
# Width of the edge to block: the pins and three M4 tracks past them
proc vrd::pin_edge_width {master layer} {
  set pin_edge ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq $layer && [$box xMin] == 0} {
          set pin_edge [expr {$pin_edge eq "" ? [$box xMax] : max($pin_edge, [$box xMax])}]
        }
      }
    }
  }
  if {$pin_edge eq ""} {
    return 0
  }
  return [expr {$pin_edge + 3 * [$layer getPitch]}]
}

set blocked 0
foreach inst [$block getInsts] {
  if {![vrd::is_macro $inst]} {
    continue
  }
  set master [$inst getMaster]
  set width [vrd::pin_edge_width $master $m4]
  if {$width == 0} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient in {R0 MX}} {
    set x1 [$box xMin]
    set x2 [expr {[$box xMin] + $width}]
  } elseif {$orient in {MY R180}} {
    set x1 [expr {[$box xMax] - $width}]
    set x2 [$box xMax]
  } else {
    utl::error FLW 975 "Macro [$inst getName] has orientation $orient, which the pin strip does not handle."
  }
  odb::dbObstruction_create $block $m5 $x1 [$box yMin] $x2 [$box yMax]
  incr blocked
}
puts "Routing: M5 blocked over the pin edge of $blocked macros"

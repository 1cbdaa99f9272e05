# Block abstract and netlist

source [file join [file dirname [info script]] geometry.tcl]

puts "Hand-off abstract: reading [file tail $::env(HANDOFF_ODB)]"
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Stop unless the keep-out's routing blockages are in the database, since
# the abstract must block the corner on every signal layer
lassign [vrd::keepout_box] keepout_llx keepout_lly keepout_urx keepout_ury
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= round($keepout_llx * $dbu) && [$box yMin] <= round($keepout_lly * $dbu)
      && [$box xMax] >= round($keepout_urx * $dbu) && [$box yMax] >= round($keepout_ury * $dbu)} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set blocked [lsort -unique $blocked]
if {$blocked ne {M1 M2 M3 M4 M5 M6 M7}} {
  utl::error FLW 950 "Keep-out routing blockages found on '$blocked', expected M1 to M7."
}
puts "Hand-off abstract: keep-out blocked on [join $blocked {, }]"

# Take the die corner as the abstract's origin
set die [$block getDieArea]
set die_llx [$die xMin]
set die_lly [$die yMin]
set die_urx [$die xMax]
set die_ury [$die yMax]

proc vrd::lef_rect {rect origin_x origin_y dbu} {
  lassign $rect llx lly urx ury
  return [format "RECT %.3f %.3f %.3f %.3f ;" [expr {double($llx - $origin_x) / $dbu}] \
    [expr {double($lly - $origin_y) / $dbu}] [expr {double($urx - $origin_x) / $dbu}] \
    [expr {double($ury - $origin_y) / $dbu}]]
}

# Gather every port's shapes by layer, and the supply shapes of each layer
set pins {}
set supply_shapes {}
foreach bterm [$block getBTerms] {
  set ports {}
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend shapes $layer $rect
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict lappend supply_shapes $layer $rect
      }
    }
    lappend ports $shapes
  }
  lappend pins [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $ports]
}
foreach supply {POWER GROUND} {
  if {[lsearch -index 2 $pins $supply] < 0} {
    utl::error FLW 952 "The database has no $supply port, so the abstract would have no supply pin."
  }
}

# Cover the die outside the given rectangles, one horizontal slab at a time,
# and join slabs that leave the same gaps
proc vrd::complement {rects llx lly urx ury} {
  set ys [list $lly $ury]
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    foreach y [list $y0 $y1] {
      if {$y > $lly && $y < $ury} {
        lappend ys $y
      }
    }
  }
  set ys [lsort -integer -unique $ys]
  set result {}
  set open {}
  foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$y0 <= $bottom && $y1 >= $top && $x1 > $llx && $x0 < $urx} {
        lappend spans [list [expr {max($x0, $llx)}] [expr {min($x1, $urx)}]]
      }
    }
    set gaps {}
    set x $llx
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span x0 x1
      if {$x0 > $x} {
        lappend gaps [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $urx} {
      lappend gaps [list $x $urx]
    }
    set still_open {}
    foreach gap $gaps {
      set start [expr {[dict exists $open $gap] ? [dict get $open $gap] : $bottom}]
      dict set still_open $gap $start
    }
    dict for {gap start} $open {
      if {![dict exists $still_open $gap]} {
        lappend result [list [lindex $gap 0] $start [lindex $gap 1] $bottom]
      }
    }
    set open $still_open
  }
  dict for {gap start} $open {
    lappend result [list [lindex $gap 0] $start [lindex $gap 1] $ury]
  }
  return $result
}

# Obstruct the signal layers over the whole die, the keep-out included, and
# the supply layers above them outside the supply pins. The layers above the
# highest supply pin stay open for the chip's bumps.
set top_signal_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set top_supply_level 0
foreach layer [dict keys $supply_shapes] {
  set top_supply_level [expr {max($top_supply_level, [[$tech findLayer $layer] getRoutingLevel])}]
}
set obstructions {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level == 0 || $level > max($top_signal_level, $top_supply_level)} {
    continue
  }
  set name [$layer getName]
  if {$level <= $top_signal_level} {
    dict set obstructions $name [list [list $die_llx $die_lly $die_urx $die_ury]]
  } else {
    set taken [expr {[dict exists $supply_shapes $name] ? [dict get $supply_shapes $name] : {}}]
    dict set obstructions $name [vrd::complement $taken $die_llx $die_lly $die_urx $die_ury]
  }
}

# Write the abstract
set lef [open $::env(HANDOFF_LEF) w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
set name [$block getName]
puts $lef "MACRO $name"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $name 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" [expr {double($die_urx - $die_llx) / $dbu}] \
  [expr {double($die_ury - $die_lly) / $dbu}]]
foreach pin $pins {
  lassign $pin pin_name direction use ports
  puts $lef "  PIN $pin_name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  foreach shapes $ports {
    puts $lef "    PORT"
    dict for {layer rects} $shapes {
      puts $lef "      LAYER $layer ;"
      foreach rect $rects {
        puts $lef "        [vrd::lef_rect $rect $die_llx $die_lly $dbu]"
      }
    }
    puts $lef "    END"
  }
  puts $lef "  END $pin_name"
}
puts $lef "  OBS"
dict for {layer rects} $obstructions {
  puts $lef "    LAYER $layer ;"
  foreach rect $rects {
    puts $lef "      [vrd::lef_rect $rect $die_llx $die_lly $dbu]"
  }
}
puts $lef "  END"
puts $lef "END $name\n\nEND LIBRARY"
close $lef
set supply_layers [lsort [dict keys $supply_shapes]]
puts "Hand-off abstract: wrote [file tail $::env(HANDOFF_LEF)], [llength $pins] pins, supply pins on\
  [join $supply_layers {, }], obstructions on [join [dict keys $obstructions] {, }]"

# Leave out fill, decap and tap cells, which have no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || [$master isFiller]} {
      lappend physical [$master getName]
    }
  }
}
puts "Hand-off abstract: [llength $physical] physical-only masters left out of the netlist"
write_verilog -remove_cells $physical $::env(HANDOFF_NETLIST)
puts "Hand-off abstract: wrote [file tail $::env(HANDOFF_NETLIST)]"

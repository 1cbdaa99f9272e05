# Floorplan and scan check

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL: $message"
}
proc pass {message} {
  puts "ok: $message"
}
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc fmt {value} {
  return [format %.3f $value]
}
proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "setting $name is not given"
    return ""
  }
  return $::env($name)
}

# Read the layout
puts "Reading $::env(FLOORPLAN_DEF_FILE)"
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Flow settings
set min_channel 14.0
puts "Checking the flow settings"
if {[setting MAX_ROUTING_LAYER] eq "M7" && [setting MIN_ROUTING_LAYER] eq "M2"} {
  pass "signal routing on M2 to M7"
} else {
  fail "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), expected M2 to M7"
}
# Targets of each outline. The full outline is the specification's, and the
# compact derivative keeps its keep-out in um at a smaller core. Each core
# stays fixed while the netlist changes, so a netlist is held to the core and
# to a utilization bound alone. The netlists that fixed the outlines gave 54%
# (full) and 65% (compact).
set outline_targets {
  full {core {156.924 251.100} utilization_fixed 54 utilization_max 55 keepout_shares {0.20 0.25}
    keepout_size {} die_area_max 41185}
  compact {core {143.856 230.040} utilization_fixed 65 utilization_max 66 keepout_shares {}
    keepout_size {31.428 62.910} die_area_max 34800}
}
set outline [setting VRD_CHECK_OUTLINE]
if {![dict exists $outline_targets $outline]} {
  fail "outline '$outline' has no targets"
  puts "Floorplan check: $failures failures"
  exit 1
}
set targets [dict get $outline_targets $outline]
puts "Checking the $outline outline's settings"
set ratio [setting VRD_ASPECT_RATIO]
set chain_count [setting VRD_SCAN_CHAINS]
lassign [dict get $targets core] fixed_width fixed_height
foreach {name value expected} [list VRD_ASPECT_RATIO $ratio 1.6 VRD_CORE_WIDTH [setting VRD_CORE_WIDTH] $fixed_width \
    VRD_CORE_HEIGHT [setting VRD_CORE_HEIGHT] $fixed_height VRD_SCAN_CHAINS $chain_count 16] {
  if {$value eq "" || abs($value - $expected) > 1e-9} {
    fail "$name is $value, the floorplan asks for $expected"
  }
}
set keepout_shares [dict get $targets keepout_shares]
set keepout_size [dict get $targets keepout_size]
if {[llength $keepout_shares] == 2} {
  set keepout_width_share [setting VRD_KEEPOUT_WIDTH]
  set keepout_height_share [setting VRD_KEEPOUT_HEIGHT]
  foreach {name value expected} [list VRD_KEEPOUT_WIDTH $keepout_width_share [lindex $keepout_shares 0] \
      VRD_KEEPOUT_HEIGHT $keepout_height_share [lindex $keepout_shares 1]] {
    if {$value eq "" || abs($value - $expected) > 1e-9} {
      fail "$name is $value, the floorplan asks for $expected"
    }
  }
} else {
  set keepout_setting [setting VRD_KEEPOUT_SIZE]
  if {[llength $keepout_setting] != 2 || abs([lindex $keepout_setting 0] - [lindex $keepout_size 0]) > 1e-9
      || abs([lindex $keepout_setting 1] - [lindex $keepout_size 1]) > 1e-9} {
    fail "VRD_KEEPOUT_SIZE is '$keepout_setting', the floorplan asks for $keepout_size um"
  }
}

# Outline
set die [$block getDieArea]
set die_llx [um [$die xMin]]
set die_lly [um [$die yMin]]
set die_urx [um [$die xMax]]
set die_ury [um [$die yMax]]
set core [$block getCoreArea]
set core_llx [um [$core xMin]]
set core_lly [um [$core yMin]]
set core_urx [um [$core xMax]]
set core_ury [um [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
puts "Checking the outline: die [fmt [expr {$die_urx - $die_llx}]] x [fmt [expr {$die_ury - $die_lly}]] um,\
  core [fmt $core_width] x [fmt $core_height] um"
if {abs($core_width - $fixed_width) > 1e-6 || abs($core_height - $fixed_height) > 1e-6} {
  fail "core is [fmt $core_width] x [fmt $core_height] um, the $outline outline fixes it at $fixed_width x $fixed_height um"
} else {
  pass "core [fmt $core_width] x [fmt $core_height] um, as the $outline outline fixes it"
}
if {abs($core_height / $core_width - 1.6) > 0.01} {
  fail "core height over width is [format %.3f [expr {$core_height / $core_width}]], expected 1.6"
} else {
  pass "core height over width [format %.3f [expr {$core_height / $core_width}]]"
}

# Keep-out: the northeast corner of the core, carried to the die edge
set row [lindex [$block getRows] 0]
set site_width [um [[$row getSite] getWidth]]
set row_height [um [[$row getSite] getHeight]]
if {[llength $keepout_shares] == 2} {
  set keepout_llx [expr {$core_llx + floor((1.0 - $keepout_width_share) * $core_width / $site_width + 1e-6) * $site_width}]
  set keepout_lly [expr {$core_lly + floor((1.0 - $keepout_height_share) * $core_height / $row_height + 1e-6) * $row_height}]
} else {
  lassign $keepout_setting keepout_size_x keepout_size_y
  set keepout_llx [expr {$core_llx + floor(($core_width - $keepout_size_x) / $site_width + 1e-6) * $site_width}]
  set keepout_lly [expr {$core_lly + floor(($core_height - $keepout_size_y) / $row_height + 1e-6) * $row_height}]
}
set keepout_core_area [expr {($core_urx - $keepout_llx) * ($core_ury - $keepout_lly)}]
puts "Checking the keep-out from ([fmt $keepout_llx] [fmt $keepout_lly]) to ([fmt $die_urx] [fmt $die_ury])"
if {[llength $keepout_shares] == 2 && (abs(($core_urx - $keepout_llx) / $core_width - $keepout_width_share) > 0.01
    || abs(($core_ury - $keepout_lly) / $core_height - $keepout_height_share) > 0.01)} {
  fail "keep-out is not [expr {100 * $keepout_width_share}]% by [expr {100 * $keepout_height_share}]% of the core"
}

# The monitor's corner: at least 20% of the core width by 25% of its height
set keepout_width_pct [expr {100.0 * ($core_urx - $keepout_llx) / $core_width}]
set keepout_height_pct [expr {100.0 * ($core_ury - $keepout_lly) / $core_height}]
if {$keepout_width_pct < 20.0 - 1e-6 || $keepout_height_pct < 25.0 - 1e-6} {
  fail "keep-out covers [format %.2f $keepout_width_pct]% x [format %.2f $keepout_height_pct]% of the core,\
    less than the 20% x 25% corner"
} else {
  pass "keep-out covers [format %.2f $keepout_width_pct]% x [format %.2f $keepout_height_pct]% of the core,\
    the 20% x 25% corner included"
}

# Die area
set die_area [expr {($die_urx - $die_llx) * ($die_ury - $die_lly)}]
if {$die_area > [dict get $targets die_area_max] + 1e-6} {
  fail "die area [format %.1f $die_area] um2, more than [dict get $targets die_area_max] um2"
} else {
  pass "die area [format %.1f $die_area] um2, at most [dict get $targets die_area_max] um2"
}
proc overlaps_keepout {llx lly urx ury} {
  return [expr {$urx > $::keepout_llx + 1e-6 && $ury > $::keepout_lly + 1e-6}]
}

# Utilization: cells and macros over the core less the keep-out, taps,
# endcaps and fill left out
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match *WELLTAP* $type] && ![string match ENDCAP* $type] && ![string match *SPACER* $type]
            && ![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_core_area)}]
puts "Checking utilization: cells [fmt $cell_area] um2, macros [fmt $macro_area] um2, [format %.2f $utilization]%"

# The bound holds for the scan-inserted netlist, before placement adds
# buffers; a placed layout only reports its figure. A smaller netlist only
# leaves the fixed core emptier, so there is no lower bound.
set scope [expr {[info exists ::env(CHECK_SCOPE)] ? $::env(CHECK_SCOPE) : "all"}]
if {$scope eq "utilization"} {
  set bound [dict get $targets utilization_max]
  set fixed_at [dict get $targets utilization_fixed]
  if {$utilization > $bound + 1e-9} {
    fail "utilization [format %.2f $utilization]%, more than the $outline outline's $bound%"
  } else {
    pass "utilization [format %.2f $utilization]%, at most $bound% (the outline was fixed at $fixed_at%)"
  }

  # Placement regions: no two overlap, though they may share an edge. The
  # boxes are compared in database units, so a shared edge stays exact. The
  # regions guide global placement only, so the placed DEF has none.
  puts "Checking placement regions"
  set region_boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend region_boxes [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set overlapping 0
  for {set i 0} {$i < [llength $region_boxes]} {incr i} {
    lassign [lindex $region_boxes $i] name llx lly urx ury
    foreach other [lrange $region_boxes [expr {$i + 1}] end] {
      lassign $other other_name other_llx other_lly other_urx other_ury
      if {$other_name eq $name} {
        continue
      }
      set overlap_llx [expr {max($llx, $other_llx)}]
      set overlap_lly [expr {max($lly, $other_lly)}]
      set overlap_urx [expr {min($urx, $other_urx)}]
      set overlap_ury [expr {min($ury, $other_ury)}]
      if {$overlap_llx < $overlap_urx && $overlap_lly < $overlap_ury} {
        incr overlapping
        fail "regions $name and $other_name overlap in ([fmt [um $overlap_llx]] [fmt [um $overlap_lly]])\
          to ([fmt [um $overlap_urx]] [fmt [um $overlap_ury]])"
      }
    }
  }
  if {[llength $region_boxes] == 0} {
    fail "no placement region in the DEF"
  } elseif {$overlapping == 0} {
    set listing [lmap entry $region_boxes {
      lassign $entry name llx lly urx ury
      format "%s (%s %s) to (%s %s)" $name [fmt [um $llx]] [fmt [um $lly]] [fmt [um $urx]] [fmt [um $ury]]
    }]
    pass "[llength $region_boxes] placement regions apart: [join $listing {, }]"
  }
  if {$failures > 0} {
    puts "Floorplan check: $failures failures"
    exit 1
  }
  puts "Floorplan check: passed"
  exit 0
}

set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [um [$box xMin]] <= $keepout_llx + 1e-6 && [um [$box yMin]] <= $keepout_lly + 1e-6
      && [um [$box xMax]] >= $core_urx - 1e-6 && [um [$box yMax]] >= $core_ury - 1e-6} {
    set covered 1
  }
}
if {$covered} {
  pass "hard placement blockage over the keep-out"
} else {
  fail "no hard placement blockage covers the keep-out"
}

set open_layers 0
foreach level {1 2 3 4 5 6 7} {
  set layer [$tech findRoutingLayer $level]
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $layer && [um [$box xMin]] <= $keepout_llx + 1e-6
        && [um [$box yMin]] <= $keepout_lly + 1e-6 && [um [$box xMax]] >= $die_urx - 1e-6
        && [um [$box yMax]] >= $die_ury - 1e-6} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no routing blockage on [$layer getName] covers the keep-out"
    incr open_layers
  }
}
if {$open_layers == 0} {
  pass "routing blockage on M1 to M7 over the keep-out"
}

# Global placement lets cells straddle a blockage edge, and no row enters
# the keep-out, so legalize in memory first and judge the legal places
set straddling 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}
      && [overlaps_keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      && [[$inst getMaster] getType] ne "BLOCK"} {
    incr straddling
  }
}
puts "  $straddling cells touch the keep-out before legalization"
if {[catch {detailed_placement} message]} {
  fail "placement cannot be legalized: $message"
}
set intruders 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  if {[overlaps_keepout [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} {
    incr intruders
    if {$intruders <= 10} {
      puts "  [$inst getName] ([[$inst getMaster] getName]) lies in the keep-out"
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells in the keep-out"
} else {
  pass "no cell in the keep-out after legalization"
}

set power_shapes 0
set signal_shapes 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      set level [$layer getRoutingLevel]
      if {!$supply && $level > 7} {
        incr signal_shapes
      }
      if {$level >= 1 && $level <= 7 && [overlaps_keepout [um [$sbox xMin]] [um [$sbox yMin]] [um [$sbox xMax]] [um [$sbox yMax]]]} {
        incr power_shapes
      }
    }
  }
}
if {$power_shapes > 0} {
  fail "$power_shapes special wires on M1 to M7 in the keep-out"
} else {
  pass "only M8 and M9 supply straps cross the keep-out"
}
if {$signal_shapes > 0} {
  fail "$signal_shapes signal shapes on M8 or M9"
}

# Pins: symbol input west, decoded output east below the keep-out, all else
# south, none on the north edge or the keep-out
puts "Checking pin sides"
set wrong_side 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name has no pin"
    continue
  }
  set box [[lindex $bpins 0] getBBox]
  set layer [[lindex [[lindex $bpins 0] getBoxes] 0] getTechLayer]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side ""
  if {[um [$box xMin]] <= $die_llx + 1e-6} {
    set side west
  } elseif {[um [$box xMax]] >= $die_urx - 1e-6} {
    set side east
  } elseif {[um [$box yMin]] <= $die_lly + 1e-6} {
    set side south
  } elseif {[um [$box yMax]] >= $die_ury - 1e-6} {
    set side north
  }
  if {[string match s_axis_sym_* $name]} {
    set expected west
  } elseif {[string match m_axis_dec_* $name]} {
    set expected east
  } else {
    set expected south
  }
  set level [$layer getRoutingLevel]
  if {$side ne $expected} {
    incr wrong_side
    fail "port $name is on the [expr {$side eq "" ? "inside" : "$side edge"}], expected the $expected edge"
  } elseif {[um [$box yMax]] > $keepout_lly && [um [$box xMax]] > $keepout_llx} {
    incr wrong_side
    fail "port $name lies on an edge of the keep-out"
  }
  if {$level < 2 || $level > 7} {
    fail "port $name is on [$layer getName], outside M2 to M7"
  }
}
if {$wrong_side == 0} {
  pass "every port on its edge"
}

# Macros
puts "Checking macros"
proc pins_face {inst} {
  # The macros' pins lie on the left edge of the master
  return [expr {[$inst getOrient] in {MY R180} ? "east" : "west"}]
}
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
proc plain {name} {
  return [string map {\\ ""} $name]
}
set banks {}
set mask_stores {}
set decoded_stores {}
set survivors {}
set macros {}
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set name [plain [$inst getName]]
  set master [[$inst getMaster] getName]
  lappend macros $inst
  if {$master eq "fakeram_256x128" && [regexp {sym_store|bank} $name]} {
    lappend banks $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {mask} $name]} {
    lappend mask_stores $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {dec} $name]} {
    lappend decoded_stores $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {engine} $name]} {
    lappend survivors $inst
  } else {
    fail "macro $name ($master) has no place in the floorplan"
  }
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro $name is off the manufacturing grid"
  }
  lassign [box_of $inst] llx lly urx ury
  if {[overlaps_keepout $llx $lly $urx $ury]} {
    fail "macro $name lies in the keep-out"
  }
  puts "  $name: [$inst getOrient] at ([fmt $llx] [fmt $lly]), pins face [pins_face $inst]"
}
if {[llength $banks] != 4 || [llength $mask_stores] != 1 || [llength $decoded_stores] != 1
    || [llength $survivors] < 2 || [llength $survivors] > 4} {
  fail "found [llength $banks] symbol banks, [llength $mask_stores] mask stores, [llength $decoded_stores]\
    decoded-bit stores and [llength $survivors] survivor memories"
}

# Channels: every gap beside a macro is closed or at least 14 um wide. A gap
# narrower than one row holds no row, so it counts as closed: the memories
# stand on the M4 track pitch, which leaves such slivers at the core edges and
# between stacked banks
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
proc gap_ok {gap} {
  return [expr {$gap < $::row_height - 1e-6 || $gap >= $::min_channel - 1e-6}]
}
set narrow 0
foreach inst $macros {
  lassign [box_of $inst] llx lly urx ury
  set name [plain [$inst getName]]
  foreach {gap edge} [list [expr {$llx - $::core_llx}] west [expr {$::core_urx - $urx}] east \
      [expr {$lly - $::core_lly}] south [expr {$::core_ury - $ury}] north] {
    if {![gap_ok $gap]} {
      fail "macro $name stands [fmt $gap] um from the $edge core edge"
      incr narrow
    }
  }
  set others [list [list keep-out $keepout_llx $keepout_lly $die_urx $die_ury]]
  foreach other $macros {
    if {$other ne $inst} {
      lappend others [concat [list [plain [$other getName]]] [box_of $other]]
    }
  }
  foreach other $others {
    lassign $other other_name other_llx other_lly other_urx other_ury
    set y_overlap [expr {min($ury, $other_ury) - max($lly, $other_lly)}]
    set x_overlap [expr {min($urx, $other_urx) - max($llx, $other_llx)}]
    if {$y_overlap > 1e-6} {
      set gap [expr {max($other_llx - $urx, $llx - $other_urx)}]
      if {$gap >= 0 && ![gap_ok $gap]} {
        fail "macro $name leaves a [fmt $gap] um channel to $other_name"
        incr narrow
      }
    }
    if {$x_overlap > 1e-6} {
      set gap [expr {max($other_lly - $ury, $lly - $other_ury)}]
      if {$gap >= 0 && ![gap_ok $gap]} {
        fail "macro $name leaves a [fmt $gap] um gap to $other_name"
        incr narrow
      }
    }
    if {$x_overlap > 1e-6 && $y_overlap > 1e-6} {
      fail "macro $name overlaps $other_name"
    }
  }
}
if {$narrow == 0} {
  pass "every macro is flush or leaves at least $min_channel um"
}

# Symbol banks: two columns of two in the west, pins facing a shared channel
if {[llength $banks] == 4} {
  set columns [lsort -real -unique [lmap inst $banks {lindex [box_of $inst] 0}]]
  if {[llength $columns] != 2} {
    fail "symbol banks stand in [llength $columns] columns, expected 2"
  } else {
    set west_column [lmap inst $banks {expr {[lindex [box_of $inst] 0] == [lindex $columns 0] ? $inst : [continue]}}]
    set east_column [lmap inst $banks {expr {[lindex [box_of $inst] 0] == [lindex $columns 1] ? $inst : [continue]}}]
    set channel [expr {[lindex $columns 1] - [lindex [box_of [lindex $west_column 0]] 2]}]
    if {[llength $west_column] != 2 || [llength $east_column] != 2} {
      fail "symbol bank columns hold [llength $west_column] and [llength $east_column] banks"
    }
    if {abs([lindex $columns 0] - $core_llx) > 1e-6} {
      fail "west bank column is not flush with the core's west edge"
    }
    foreach inst $west_column {
      if {[pins_face $inst] ne "east"} {
        fail "bank [plain [$inst getName]] faces west, away from the channel"
      }
    }
    foreach inst $east_column {
      if {[pins_face $inst] ne "west"} {
        fail "bank [plain [$inst getName]] faces east, away from the channel"
      }
    }
    if {$channel < $min_channel} {
      fail "bank channel is [fmt $channel] um"
    } else {
      pass "symbol banks in two columns of two facing a [fmt $channel] um channel"
    }
  }
}

# Mask and decoded-bit stores side by side below the keep-out, facing a channel
if {[llength $mask_stores] == 1 && [llength $decoded_stores] == 1} {
  set mask [lindex $mask_stores 0]
  set decoded [lindex $decoded_stores 0]
  lassign [box_of $mask] mask_llx mask_lly mask_urx mask_ury
  lassign [box_of $decoded] decoded_llx decoded_lly decoded_urx decoded_ury
  if {$mask_urx <= $decoded_llx} {
    set west $mask
    set east $decoded
  } else {
    set west $decoded
    set east $mask
  }
  set channel [expr {[lindex [box_of $east] 0] - [lindex [box_of $west] 2]}]
  if {abs($mask_lly - $decoded_lly) > 1e-6} {
    fail "mask and decoded-bit stores do not stand side by side"
  } elseif {[pins_face $west] ne "east" || [pins_face $east] ne "west"} {
    fail "mask and decoded-bit stores do not face their shared channel"
  } elseif {$channel < $min_channel} {
    fail "store channel is [fmt $channel] um"
  } elseif {max($mask_ury, $decoded_ury) > $keepout_lly || min($mask_llx, $decoded_llx) < ($core_llx + $core_urx) / 2} {
    fail "mask and decoded-bit stores are not in the east below the keep-out"
  } else {
    pass "mask and decoded-bit stores side by side facing a [fmt $channel] um channel"
  }
}

# Survivor memories stacked south to north in engine order
set previous -1e9
set order_ok 1
foreach inst [lsort -dictionary -command {apply {{a b} {string compare [string map {\\ ""} [$a getName]] [string map {\\ ""} [$b getName]]}}} $survivors] {
  set y [lindex [box_of $inst] 1]
  if {$y <= $previous} {
    set order_ok 0
  }
  set previous $y
}
if {!$order_ok} {
  fail "survivor memories are not stacked south to north in engine order"
} elseif {[llength $survivors] > 0} {
  pass "[llength $survivors] survivor memories stacked south to north"
}

# Scan chains, traced through the netlist
puts "Checking scan chains from $::env(SCAN_CHAIN_FILE)"
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Search forward from a net through buffers and inverters for an input pin
# or a port; return the number of inversions on the way, or -1
proc is_inverter {inst} {
  return [regexp {^(INV|CKINV)} [[$inst getMaster] getName]]
}
proc reaches {net target} {
  set frontier [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inversions
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $target} {
          return $inversions
        }
      }
      foreach iterm [$net getITerms] {
        if {$iterm eq $target} {
          return $inversions
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        if {[is_buffer $inst] || [is_inverter $inst]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next [list $output [expr {$inversions + [is_inverter $inst]}]]
          }
        }
      }
    }
    set frontier $next
  }
  return -1
}

# Search back from a net through buffers and inverters for a port; true
# only if the port arrives with its own polarity. Repair strings long
# inverter chains on test_mode, which is constant in every mode, so the
# search goes up to 64 stages.
proc driven_from {net port} {
  set inversions 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return [expr {$inversions % 2 == 0}]
      }
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[is_inverter $inst]} {
      incr inversions
    } elseif {![is_buffer $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
    set clk [lmap iterm $inputs {expr {[[$iterm getMTerm] getName] eq "CLK" ? $iterm : [continue]}}]
    if {[llength $clk] == 1} {
      set net [[lindex $clk 0] getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}
proc sync_first_stage {inst} {
  set name [plain [$inst getName]]
  if {![regexp "^(.*$::env(VRD_SYNC_PATTERN))" $name -> prefix]} {
    return 0
  }
  set driver [driver_of [[$inst findITerm D] getNet]]
  return [expr {$driver eq "" || [string first $prefix [plain [[$driver getInst] getName]]] != 0}]
}

set chains [dict create]
if {[catch {open $::env(SCAN_CHAIN_FILE)} file]} {
  fail "scan chain file cannot be read"
} else {
  gets $file header
  while {[gets $file line] >= 0} {
    lassign [split $line "\t"] chain position name cell clock inverting
    dict lappend chains $chain [list $name $clock $inverting]
  }
  close $file
}
set lengths {}
set listed [dict create]
set link_faults 0
set lockup_faults 0
dict for {chain elements} $chains {
  set flops 0
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$block findBTerm "scan_out\[$chain\]"] eq "NULL"} {
    fail "chain $chain has no scan_in or scan_out port"
    continue
  }
  set net [$scan_in getNet]
  set previous_clock ""
  set previous_is_flop 0
  set inversions 0
  foreach element $elements {
    lassign $element name clock inverting
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      fail "chain $chain: $name not in the layout"
      set net NULL
      break
    }
    set master [[$inst getMaster] getName]
    set is_flop [string match SDF* $master]
    set input [$inst findITerm [expr {$is_flop ? "SI" : "D"}]]
    set link [expr {$net eq "NULL" ? -1 : [reaches $net $input]}]
    if {$link < 0 || $link % 2} {
      incr link_faults
      if {$link_faults <= 10} {
        fail "chain $chain: $name is not fed [expr {$link < 0 ? "" : "without inversion "}]from the element before it"
      }
    }
    if {$is_flop} {
      incr flops
      incr inversions
      dict set listed $name $chain
      set clock [clock_port $inst]
      if {$previous_clock ne "" && $clock ne $previous_clock && $previous_is_flop} {
        incr lockup_faults
        fail "chain $chain passes from $previous_clock to $clock at $name without a lockup latch"
      }
      set previous_clock $clock
    } elseif {![string match DLL* $master]} {
      fail "chain $chain: $name ($master) is neither a scan flop nor a lockup latch"
    } elseif {$previous_is_flop && [sync_first_stage $last]} {
      fail "chain $chain feeds the lockup latch $name from the synchronizer first stage [plain [$last getName]]"
    }
    set previous_is_flop $is_flop
    set last $inst
    set net [[$inst findITerm [expr {$is_flop ? "QN" : "Q"}]] getNet]
  }
  lappend lengths $flops
  set link [expr {$net eq "NULL" ? -1 : [reaches $net "scan_out\[$chain\]"]}]
  if {$link < 0 || $link % 2} {
    fail "chain $chain does not reach scan_out\[$chain\] without inversion"
  } elseif {[sync_first_stage $last]} {
    fail "chain $chain ends on the synchronizer first stage [plain [$last getName]]"
  }
  puts "  chain $chain: $flops flops, scan_out [expr {$inversions % 2 ? "inverted" : "true"}]"
}
if {[dict size $chains] != $chain_count} {
  fail "[dict size $chains] scan chains, expected $chain_count"
}
if {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "chain lengths range from [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"
}
if {$link_faults > 0} {
  fail "$link_faults broken chain links"
}

# Every scan flop on exactly one chain, its enable fed from scan_en
set missing 0
set loose_enables 0
set spare_on_chain 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    if {[dict exists $listed [$inst getName]]} {
      incr spare_on_chain
    }
    continue
  }
  if {![dict exists $listed [plain [$inst getName]]]} {
    incr missing
  }
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![driven_from $net scan_en]} {
    incr loose_enables
  }
}
# Clock gates: a unit's gate takes its test enable from scan_en, a macro
# wrapper's from test_mode, which keeps the wrapper's bypass register
# clocked through shift and capture
set wrappers {}
foreach inst $macros {
  lappend wrappers [join [lrange [split [plain [$inst getName]] .] 0 end-1] .]
}
set gates 0
set loose_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set name [plain [$inst getName]]
  set port [expr {[join [lrange [split $name .] 0 end-2] .] in $wrappers ? "test_mode" : "scan_en"}]
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![driven_from $net $port]} {
    incr loose_gates
    fail "clock gate $name does not take its test enable from $port"
  }
}
if {$gates == 0} {
  fail "no clock gate found"
} elseif {$loose_gates == 0} {
  pass "$gates clock gates take their test enable from scan_en, or from test_mode in a macro wrapper"
}
if {$missing > 0} {
  fail "$missing scan flops on no chain"
}
if {$spare_on_chain > 0} {
  fail "$spare_on_chain spare flip-flops on a chain"
}
if {$loose_enables > 0} {
  fail "$loose_enables scan enables not driven from scan_en through buffers"
}
if {$missing == 0 && $loose_enables == 0 && $link_faults == 0 && [llength $lengths] > 0} {
  pass "[dict size $chains] chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
    every scan flop stitched and enabled from scan_en"
}

# Spare cells: every group complete, fixed, inputs tied, outputs open, and
# within reach of every cell of each unit
puts "Checking spare cells"
set reach [setting VRD_SPARE_REACH]
set expected [dict create]
foreach {name count} [concat [lindex [setting VRD_SPARE_TIE_LOW] 0] 1 [lindex [setting VRD_SPARE_TIE_HIGH] 0] 1 \
    [setting VRD_SPARE_GROUP]] {
  dict incr expected $name $count
}
set spare_faults 0

# Read the spares that a change after routing uses, one name a line. Such a
# spare must drive a load from driven inputs, and the rest stay tied and open.
set used_spares [dict create]
if {[info exists ::env(USED_SPARES_FILE)] && $::env(USED_SPARES_FILE) ne ""} {
  if {[catch {open $::env(USED_SPARES_FILE)} file]} {
    fail "used spare list $::env(USED_SPARES_FILE) cannot be read"
  } else {
    while {[gets $file line] >= 0} {
      set name [string trim $line]
      if {$name eq ""} {
        continue
      }
      if {![regexp {^spare_g[0-9]+_[A-Za-z0-9_]+$} $name]} {
        incr spare_faults
        fail "used spare list names '$name', which is no spare cell"
      } elseif {[$block findInst $name] eq "NULL"} {
        incr spare_faults
        fail "used spare $name is not in the layout"
      } else {
        dict set used_spares $name 1
      }
    }
    close $file
    if {[dict size $used_spares] == 0} {
      fail "used spare list $::env(USED_SPARES_FILE) names no spare cell of the layout"
    }
    puts "  [dict size $used_spares] spare cells listed as used in $::env(USED_SPARES_FILE)"
  }
}

set spare_groups [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_g[0-9]+)_} $name -> group]} {
    continue
  }
  set used [dict exists $used_spares $name]
  set master [[$inst getMaster] getName]
  dict set spare_groups $group masters $master [expr {[dict exists $spare_groups $group masters $master]
    ? [dict get $spare_groups $group masters $master] + 1 : 1}]
  lassign [box_of $inst] llx lly urx ury
  foreach {key value function} [list llx $llx min lly $lly min urx $urx max ury $ury max] {
    if {[dict exists $spare_groups $group $key]} {
      set value [::tcl::mathfunc::$function $value [dict get $spare_groups $group $key]]
    }
    dict set spare_groups $group $key $value
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
    incr spare_faults
    fail "spare cell $name is not fixed ([$inst getPlacementStatus])"
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set pins [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$used} {
      if {[$mterm getIoType] eq "INPUT"} {
        if {$net eq "NULL" || ([driver_of $net] eq "" && [llength [$net getBTerms]] == 0)} {
          incr spare_faults
          fail "used spare $name input [$mterm getName] is undriven"
        }
      } elseif {$pins < 2} {
        incr spare_faults
        fail "spare $name is listed as used, but its output [$mterm getName] drives nothing"
      }
    } elseif {[$mterm getIoType] eq "INPUT"} {
      set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
      if {$driver eq "" || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
        incr spare_faults
        fail "spare cell $name input [$mterm getName] is not tied"
      }
    } elseif {![string match TIE* $master]} {
      if {$pins > 1} {
        incr spare_faults
        fail "spare cell $name output [$mterm getName] drives a net"
      }
    }
  }
}
dict for {group fields} $spare_groups {
  if {[dict get $fields masters] ne $expected} {
    set have [lsort -stride 2 [dict get $fields masters]]
    set want [lsort -stride 2 $expected]
    if {$have ne $want} {
      incr spare_faults
      fail "spare group $group holds $have, expected $want"
    }
  }
}
set group_count [dict size $spare_groups]
if {$group_count == 0} {
  fail "no spare cell group"
} elseif {$spare_faults == 0} {
  set group_cells 0
  dict for {name count} $expected {
    incr group_cells $count
  }
  if {[dict size $used_spares] > 0} {
    pass "$group_count spare groups of $group_cells cells, fixed, [dict size $used_spares] used with driven inputs\
      and loads, the rest tied and open"
  } else {
    pass "$group_count spare groups of $group_cells cells, fixed, inputs tied and outputs open"
  }
}

# Reach: the farthest cell of each unit from the centre of its nearest group
set units {
  "engine 0" {^g_engine\[0\]}
  "engine 1" {^g_engine\[1\]}
  "engine 2" {^g_engine\[2\]}
  "engine 3" {^g_engine\[3\]}
  "RS decoder" {^u_rs[./]}
  "input stage and bank mux" {^u_sym_(in|store)[./]}
  "store arbitration and pin builder" {^u_(dec_store|mask_store|pin_builder)[./]}
  "output stage" {^u_out[./]}
  "registers and pass control" {^u_(regs|pass_ctrl)[./]}
  "TAP and BIST" {^u_(tap|mbist|bist_)}
}
set centres {}
dict for {group fields} $spare_groups {
  lappend centres [expr {([dict get $fields llx] + [dict get $fields urx]) / 2}] \
    [expr {([dict get $fields lly] + [dict get $fields ury]) / 2}]
}
set farthest [dict create]
set unit_cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set name [plain [$inst getName]]
  set unit ""
  foreach {label pattern} $units {
    if {[regexp $pattern $name]} {
      set unit $label
      break
    }
  }
  if {$unit eq ""} {
    continue
  }
  dict incr unit_cells $unit
  lassign [box_of $inst] llx lly urx ury
  set x [expr {($llx + $urx) / 2}]
  set y [expr {($lly + $ury) / 2}]
  set nearest 1e30
  foreach {centre_x centre_y} $centres {
    set nearest [expr {min($nearest, hypot($x - $centre_x, $y - $centre_y))}]
  }
  if {![dict exists $farthest $unit] || $nearest > [lindex [dict get $farthest $unit] 0]} {
    dict set farthest $unit [list $nearest $name]
  }
}
set far_units 0
foreach {label pattern} $units {
  if {![dict exists $farthest $label]} {
    continue
  }
  lassign [dict get $farthest $label] distance name
  puts [format "  %-34s %6d cells, farthest %5.1f um from a spare group (%s)" $label \
    [dict get $unit_cells $label] $distance $name]
  if {$distance > $reach} {
    incr far_units
    fail "$label has a cell [format %.1f $distance] um from the nearest spare group, more than $reach um"
  }
}
if {[dict size $farthest] == 0} {
  fail "no cell of a unit found for the spare groups' reach"
} elseif {$far_units == 0 && $group_count > 0} {
  pass "every cell of [dict size $farthest] units within $reach um of a spare group"
}

# Threshold voltage: SLVT on at most a quarter of the logic cells
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK" || [string match *WELLTAP* $type] || [string match ENDCAP* $type]
      || [string match *SPACER* $type] || [string match FILLER* [$master getName]]
      || [string match DECAP* [$master getName]]} {
    continue
  }
  incr logic_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells > 0 ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
if {$logic_cells == 0 || $slvt_share > 25.0} {
  fail "SLVT on $slvt_cells of $logic_cells cells ([format %.1f $slvt_share]%), limit 25%"
} else {
  pass "SLVT on $slvt_cells of $logic_cells cells ([format %.1f $slvt_share]%), limit 25%"
}
if {$failures > 0} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: passed"

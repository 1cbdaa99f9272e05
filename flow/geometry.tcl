# Floorplan geometry shared by the hooks

namespace eval vrd {}

proc vrd::dbu {} {
  return [[ord::get_db_block] getDbUnitsPerMicron]
}

proc vrd::um {value} {
  return [expr {double($value) / [vrd::dbu]}]
}

proc vrd::core_box {} {
  set rect [[ord::get_db_block] getCoreArea]
  return [list [vrd::um [$rect xMin]] [vrd::um [$rect yMin]] [vrd::um [$rect xMax]] [vrd::um [$rect yMax]]]
}

proc vrd::die_box {} {
  set rect [[ord::get_db_block] getDieArea]
  return [list [vrd::um [$rect xMin]] [vrd::um [$rect yMin]] [vrd::um [$rect xMax]] [vrd::um [$rect yMax]]]
}

proc vrd::site_size {} {
  set row [lindex [[ord::get_db_block] getRows] 0]
  set site [$row getSite]
  return [list [vrd::um [$site getWidth]] [vrd::um [$site getHeight]]]
}

# Round down to a multiple of step counted from origin
proc vrd::snap {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# Keep-out in the northeast corner: a share of the core width and height,
# carried out to the die edge so that nothing passes it in the margin
proc vrd::keepout_box {} {
  lassign [vrd::core_box] core_llx core_lly core_urx core_ury
  lassign [vrd::die_box] die_llx die_lly die_urx die_ury
  lassign [vrd::site_size] site_width row_height
  set width [expr {$core_urx - $core_llx}]
  set height [expr {$core_ury - $core_lly}]
  # A keep-out of fixed size in um, where an outline gives one
  if {[info exists ::env(VRD_KEEPOUT_SIZE)] && $::env(VRD_KEEPOUT_SIZE) ne ""} {
    lassign $::env(VRD_KEEPOUT_SIZE) keepout_width keepout_height
    set x [vrd::snap [expr {$core_urx - $keepout_width}] $core_llx $site_width]
    set y [vrd::snap [expr {$core_ury - $keepout_height}] $core_lly $row_height]
    return [list $x $y $die_urx $die_ury]
  }
  set x [vrd::snap [expr {$core_urx - $::env(VRD_KEEPOUT_WIDTH) * $width}] $core_llx $site_width]
  set y [vrd::snap [expr {$core_ury - $::env(VRD_KEEPOUT_HEIGHT) * $height}] $core_lly $row_height]
  return [list $x $y $die_urx $die_ury]
}

# Part of the keep-out that lies in the core
proc vrd::keepout_core_area {} {
  lassign [vrd::core_box] core_llx core_lly core_urx core_ury
  lassign [vrd::keepout_box] x y
  return [expr {($core_urx - $x) * ($core_ury - $y)}]
}

proc vrd::is_macro {inst} {
  return [string equal [[$inst getMaster] getType] BLOCK]
}

proc vrd::inst_box {inst} {
  set box [$inst getBBox]
  return [list [vrd::um [$box xMin]] [vrd::um [$box yMin]] [vrd::um [$box xMax]] [vrd::um [$box yMax]]]
}

proc vrd::fmt {value} {
  return [format %.3f $value]
}

proc vrd::master_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL" || $master eq ""} {
    utl::error FLW 903 "Master $master_name is not loaded."
  }
  return [list [vrd::um [$master getWidth]] [vrd::um [$master getHeight]]]
}

# Macro arrangement shared by the macro and pin scripts: the symbol banks
# stand in two columns against the northwest corner, and the mask and
# decoded-bit stores side by side against the southeast corner
proc vrd::bank_columns_box {} {
  lassign [vrd::core_box] core_llx core_lly core_urx core_ury
  lassign [vrd::master_size fakeram_256x128] width height
  set channel $::env(VRD_MACRO_CHANNEL)
  return [list $core_llx [expr {$core_ury - 2 * $height}] \
    [expr {$core_llx + 2 * $width + $channel}] $core_ury]
}

proc vrd::east_stores_box {} {
  lassign [vrd::core_box] core_llx core_lly core_urx core_ury
  lassign [vrd::master_size fakeram_256x128] width height
  set channel $::env(VRD_MACRO_CHANNEL)
  return [list [expr {$core_urx - 2 * $width - $channel}] $core_lly $core_urx [expr {$core_lly + $height}]]
}

# Area of the standard cells whose names match a pattern
proc vrd::unit_area {pattern} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![vrd::is_macro $inst] && [regexp $pattern [vrd::plain [$inst getName]]]} {
      set master [$inst getMaster]
      set area [expr {$area + [vrd::um [$master getWidth]] * [vrd::um [$master getHeight]]}]
    }
  }
  return $area
}

# Engine count from the engine instances of the netlist
proc vrd::engine_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^g_engine\[(\d+)\]} [vrd::plain [$inst getName]] -> index]} {
      set count [expr {max($count, $index + 1)}]
    }
  }
  return $count
}

# Unit areas, each sized to hold its cells at the region density, and each
# leaving room for the smaller units around it. Engine 0 takes the west of
# the south, below the bank columns, where the bank channel opens, and
# leaves the rest of the south to the registers, the TAP and BIST near their
# pins. The other engines stack below the north edge between the bank
# columns and the keep-out. The RS decoder stands above the mask store, west
# of the store channel's mouth, so that it reaches the decoded-bit store
# through the channel's arbitration. The column above the channel and the
# decoded-bit store stays free for the arbitration, the pin builder and the
# output stage on their way to the east pins, and a gap west of the RS
# decoder for the pass controller.
proc vrd::engine_boxes {} {
  lassign [vrd::core_box] core_llx core_lly core_urx core_ury
  lassign [vrd::keepout_box] keepout_llx keepout_lly
  lassign [vrd::bank_columns_box] banks_llx banks_lly banks_urx banks_ury
  set density $::env(VRD_REGION_DENSITY)
  set engines [vrd::engine_count]
  set area [vrd::unit_area {^g_engine\[0\][./]}]
  set width [expr {$area / $density / ($banks_lly - $core_lly)}]
  set boxes [list [list $core_llx $core_lly [expr {$core_llx + $width}] $banks_lly]]
  set top $core_ury
  for {set index 1} {$index < $engines} {incr index} {
    set area [vrd::unit_area "^g_engine\\\[$index\\\]\[./\]"]
    set height [expr {$area / $density / ($keepout_llx - $banks_urx)}]
    lappend boxes [list $banks_urx [expr {$top - $height}] $keepout_llx $top]
    set top [expr {$top - $height}]
  }
  return $boxes
}

# The RS decoder's area starts VRD_STORE_GAP above the stores, which keeps a
# band free for the nets that pass round the mask store's north end, between
# its pin edge in the store channel and the logic west of it
proc vrd::rs_box {} {
  lassign [vrd::core_box] core_llx core_lly core_urx core_ury
  lassign [vrd::bank_columns_box] banks_llx banks_lly banks_urx banks_ury
  lassign [vrd::east_stores_box] stores_llx stores_lly stores_urx stores_ury
  lassign [vrd::master_size fakeram_256x128] ram_width ram_height
  set llx [expr {$banks_urx + $::env(VRD_UNIT_GAP)}]
  set urx [expr {$stores_llx + $ram_width}]
  set lly [expr {$stores_ury + $::env(VRD_STORE_GAP)}]
  set height [expr {[vrd::unit_area {^u_rs[./]}] / $::env(VRD_REGION_DENSITY) / ($urx - $llx)}]
  return [list $llx $lly $urx [expr {$lly + $height}]]
}

# Bump array: one array at the bump pitch, centred on the die but for the
# offsets of the settings, VDD and VSS alternating in both directions. Every
# bump whose centre lies on the die counts.
proc vrd::bumps {} {
  lassign [vrd::die_box] die_llx die_lly die_urx die_ury
  set pitch $::env(VRD_BUMP_PITCH)
  set center_x [expr {($die_llx + $die_urx) / 2.0 + $::env(VRD_BUMP_OFFSET_X)}]
  set center_y [expr {($die_lly + $die_ury) / 2.0 + $::env(VRD_BUMP_OFFSET_Y)}]
  set first_x [expr {$center_x - floor(($center_x - $die_llx) / $pitch) * $pitch}]
  set first_y [expr {$center_y - floor(($center_y - $die_lly) / $pitch) * $pitch}]
  set bumps {}
  for {set i 0} {$first_x + $i * $pitch <= $die_urx} {incr i} {
    for {set j 0} {$first_y + $j * $pitch <= $die_ury} {incr j} {
      set net [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
      lappend bumps [list $net [expr {$first_x + $i * $pitch}] [expr {$first_y + $j * $pitch}]]
    }
  }
  return $bumps
}

# Instance name without the escapes of the netlist reader
proc vrd::plain {name} {
  return [string map {\\ ""} $name]
}

# Unit areas and bumps of an outline other than the full one
if {[info exists ::env(VRD_OUTLINE_GEOMETRY)] && $::env(VRD_OUTLINE_GEOMETRY) ne ""} {
  source $::env(VRD_OUTLINE_GEOMETRY)
}

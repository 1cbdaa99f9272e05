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

# Bump array: one array at the bump pitch centred on the die, VDD and VSS
# alternating in both directions
proc vrd::bumps {} {
  lassign [vrd::die_box] die_llx die_lly die_urx die_ury
  set pitch $::env(VRD_BUMP_PITCH)
  set center_x [expr {($die_llx + $die_urx) / 2.0}]
  set center_y [expr {($die_lly + $die_ury) / 2.0}]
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

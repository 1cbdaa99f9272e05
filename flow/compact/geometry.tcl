# Compact outline geometry

# Unit areas of the compact outline. The banks take 168 um of the 230 um
# core, so engine 0 fills the band below them from the west edge, and the
# registers, TAP and BIST keep the rest of the south between it and the
# stores. Engine 1 and any further engine stack below the north edge between
# the bank columns and the keep-out, as on the full outline.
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

# The RS decoder sits above both stores, from the unit gap east of the bank
# columns to the decoded-bit store's west edge. The column above the
# decoded-bit store stays free for the output stage and the east pins. The
# band of VRD_STORE_GAP above the stores stays free as on the full outline.
proc vrd::rs_box {} {
  lassign [vrd::bank_columns_box] banks_llx banks_lly banks_urx banks_ury
  lassign [vrd::east_stores_box] stores_llx stores_lly stores_urx stores_ury
  lassign [vrd::master_size fakeram_256x128] ram_width ram_height
  set llx [expr {$banks_urx + $::env(VRD_UNIT_GAP)}]
  set urx [expr {$stores_urx - $ram_width}]
  set lly [expr {$stores_ury + $::env(VRD_STORE_GAP)}]
  set height [expr {[vrd::unit_area {^u_rs[./]}] / $::env(VRD_RS_DENSITY) / ($urx - $llx)}]
  return [list $llx $lly $urx [expr {$lly + $height}]]
}

# Bump array as on the full outline, with the rail of the southwest bump
# from VRD_BUMP_CORNER_RAIL. An odd array gives that rail every corner and
# one bump more than the other.
proc vrd::bumps {} {
  lassign [vrd::die_box] die_llx die_lly die_urx die_ury
  set pitch $::env(VRD_BUMP_PITCH)
  set corner_rail $::env(VRD_BUMP_CORNER_RAIL)
  if {$corner_rail ni {VDD VSS}} {
    utl::error FLW 932 "VRD_BUMP_CORNER_RAIL is '$corner_rail', expected VDD or VSS."
  }
  set other_rail [expr {$corner_rail eq "VDD" ? "VSS" : "VDD"}]
  set center_x [expr {($die_llx + $die_urx) / 2.0 + $::env(VRD_BUMP_OFFSET_X)}]
  set center_y [expr {($die_lly + $die_ury) / 2.0 + $::env(VRD_BUMP_OFFSET_Y)}]
  set first_x [expr {$center_x - floor(($center_x - $die_llx) / $pitch) * $pitch}]
  set first_y [expr {$center_y - floor(($center_y - $die_lly) / $pitch) * $pitch}]
  set bumps {}
  for {set i 0} {$first_x + $i * $pitch <= $die_urx} {incr i} {
    for {set j 0} {$first_y + $j * $pitch <= $die_ury} {incr j} {
      set net [expr {($i + $j) % 2 == 0 ? $corner_rail : $other_rail}]
      lappend bumps [list $net [expr {$first_x + $i * $pitch}] [expr {$first_y + $j * $pitch}]]
    }
  }
  return $bumps
}

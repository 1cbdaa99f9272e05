# Power grid

source [file join [file dirname [info script]] geometry.tcl]

lassign [vrd::core_box] core_llx core_lly core_urx core_ury

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array
set bumps [vrd::bumps]
lassign [lindex $bumps 0] net first_x first_y

# M8 and M9 straps come in VDD and VSS pairs, one pair under each bump row
# and column and three between, so that every pad covers a strap of its own
# rail. They carry no signals, so they are as wide and dense as the rules
# allow.
set strap_width 2.0
set pair_offset 2.6
set strap_pitch [expr {$::env(VRD_BUMP_PITCH) / 4.0}]
set strap_spacing [expr {2 * $pair_offset - $strap_width}]
proc vrd::strap_offset {bump origin half_pair pitch} {
  set center [expr {$bump - $half_pair - $origin}]
  return [expr {$center - floor($center / $pitch) * $pitch}]
}
set m9_offset [vrd::strap_offset $first_x $core_llx $pair_offset $strap_pitch]
set m8_offset [vrd::strap_offset $first_y $core_lly $pair_offset $strap_pitch]

# Core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

# Rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# M5 and M6 over the whole core, macros included, wide for the bank area
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513

# Where VRD_BANK_EDGE_STRAPS is 1, one more M5 pair stands over the first
# sites of the rows that begin at the east bank column. The pitch above puts
# the nearest pair 4.2 um (VDD) and 4.5 um (VSS) east of those rows' west
# ends on the compact derivative, and each M1 and M2 rail there ends without
# a via: the cells at that end drew their current along the rails, and the
# worst VSS drop of the derivative lay there (run 26).
if {[info exists ::env(VRD_BANK_EDGE_STRAPS)] && $::env(VRD_BANK_EDGE_STRAPS) == 1} {
  lassign [vrd::bank_columns_box] banks_llx banks_lly banks_urx banks_ury
  set row_start ""
  foreach row [[ord::get_db_block] getRows] {
    set x [expr {[[$row getBBox] xMin] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$x >= $banks_urx && ($row_start eq "" || $x < $row_start)} {
      set row_start $x
    }
  }
  if {$row_start eq ""} {
    utl::error FLW 982 "VRD_BANK_EDGE_STRAPS is 1, but no row begins east of the bank columns."
  }
  # The pair's VDD strap begins two sites into the rows; a pitch of the core's width leaves one pair
  set edge_offset [expr {$row_start + 0.108 - $core_llx}]
  puts [format "Power grid: M5 pair at the rows east of the bank columns, from x = %.3f um" [expr {$core_llx + $edge_offset}]]
  add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch [expr {$core_urx - $core_llx}] \
    -offset $edge_offset
}

# M7 at a fixed pitch, drawn before any signal routing
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 2.0

# M8 and M9 under the bumps, across the keep-out and out to the die edge
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $m8_offset -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
  -offset $m9_offset -starts_with POWER -extend_to_boundary

# Vias: M6-M7 and M8-M9 cuts at the pitch the rule deck accepts
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo 2.0
add_pdn_connect -grid macros -layers {M4 M5}

# Macro placement

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lassign [vrd::core_box] core_llx core_lly core_urx core_ury
lassign [vrd::keepout_box] keepout_llx keepout_lly
lassign [vrd::bank_columns_box] banks_llx banks_lly banks_urx banks_ury
lassign [vrd::east_stores_box] stores_llx stores_lly stores_urx stores_ury
lassign [vrd::master_size fakeram_256x128] ram_width ram_height
lassign [vrd::master_size fakeregfile_128x64] regfile_width regfile_height
lassign [vrd::site_size] site_width row_height
set channel $::env(VRD_MACRO_CHANNEL)

# Index in a name such as g_bank[2] or u_engine_1, else -1
proc vrd::name_index {name word} {
  if {[regexp "${word}\\\[?_?(\\d+)" [vrd::plain $name] -> index]} {
    return $index
  }
  return -1
}

# Find the macros by master and hierarchy
set banks {}
set mask_stores {}
set decoded_stores {}
set survivors {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128" && [regexp {sym_store|bank} $name]} {
    lappend banks [list [vrd::name_index $name bank] $name $inst]
  } elseif {$master eq "fakeram_256x128" && [regexp {mask} $name]} {
    lappend mask_stores $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {dec} $name]} {
    lappend decoded_stores $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {engine} $name]} {
    lappend survivors [list [vrd::name_index $name engine] $name $inst]
  } elseif {[vrd::is_macro $inst]} {
    utl::error FLW 920 "Macro $name ($master) matches no placement rule."
  }
}
if {[llength $banks] != 4 || [llength $mask_stores] != 1 || [llength $decoded_stores] != 1
    || [llength $survivors] < 2 || [llength $survivors] > 4} {
  utl::error FLW 921 "Expected 4 symbol banks, 1 mask store, 1 decoded-bit store and 2 to 4 survivor memories,\
    found [llength $banks], [llength $mask_stores], [llength $decoded_stores] and [llength $survivors]."
}
set banks [lsort -integer -index 0 [lsort -index 1 $banks]]
set survivors [lsort -integer -index 0 [lsort -index 1 $survivors]]

set placements {}

proc vrd::place {inst role x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  # Put the M4 pins on the M4 tracks (0.012 um + k * 0.048 um), where the
  # router can reach them: the pins of both memories sit on that pitch from
  # the macro's lower edge, so the edge goes down to a multiple of 0.048 um
  set pitch 0.048
  set y [expr {floor($y / $pitch + 1e-6) * $pitch}]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  lassign [vrd::inst_box $inst] llx lly urx ury
  set line [format "%-18s %-48s %-20s %-4s (%8.3f %8.3f) (%8.3f %8.3f)" $role [vrd::plain [$inst getName]] \
    [[$inst getMaster] getName] $orient $llx $lly $urx $ury]
  puts "Macro: $line"
  return $line
}

# Symbol banks: two columns of two against the northwest corner. The pins
# are on the left edge in R0, so the west column is mirrored (MY) and both
# columns face the channel between them.
set east_column_x [expr {$core_llx + $ram_width + $channel}]
foreach entry $banks column {west west east east} level {0 1 0 1} {
  set inst [lindex $entry 2]
  # Leave three M4 tracks between stacked banks: the upper bank's lowest
  # pin is 0.048 um from its edge, too near the lower bank's obstruction
  set y [expr {$banks_lly + $level * $ram_height - (1 - $level) * 0.144}]
  if {$column eq "west"} {
    lappend placements [vrd::place $inst "symbol bank" $core_llx $y MY]
  } else {
    lappend placements [vrd::place $inst "symbol bank" $east_column_x $y R0]
  }
}

# Mask and decoded-bit stores side by side in the southeast, mirrored so
# that their pins face the shared channel
lappend placements [vrd::place [lindex $mask_stores 0] "mask store" $stores_llx $stores_lly MY]
lappend placements [vrd::place [lindex $decoded_stores 0] "decoded-bit store" \
  [expr {$core_urx - $ram_width}] $stores_lly R0]

# Survivor memories: each stands inside its engine's area with its pins
# facing the engine's traceback. Engine 0's stands against the west edge of
# the south area, and each other engine's against the back of the bank
# columns, at the middle of its area.
set boxes [vrd::engine_boxes]
if {[llength $boxes] != [llength $survivors]} {
  utl::error FLW 922 "[llength $boxes] engines in the netlist but [llength $survivors] survivor memories."
}
# Release 1.0's lower edges, where VRD_SURVIVOR_Y gives them, hold the macros in place for a
# netlist whose engine areas differ
set survivor_y [expr {[info exists ::env(VRD_SURVIVOR_Y)] ? $::env(VRD_SURVIVOR_Y) : {}}]
if {[llength $survivor_y] != 0 && [llength $survivor_y] != [llength $survivors]} {
  utl::error FLW 923 "VRD_SURVIVOR_Y gives [llength $survivor_y] positions for [llength $survivors] survivor memories."
}
foreach entry $survivors {
  lassign $entry index name inst
  lassign [lindex $boxes $index] llx lly urx ury
  if {[llength $survivor_y] != 0} {
    set y [lindex $survivor_y $index]
  } else {
    set y [vrd::snap [expr {($lly + $ury - $regfile_height) / 2.0}] $core_lly $row_height]
  }
  set x [expr {$index == 0 ? $core_llx : $banks_urx}]
  lappend placements [vrd::place $inst "survivor memory" $x $y MY]
}

set report [open $::env(REPORTS_DIR)/macro_placement.rpt w]
foreach line $placements {
  puts $report $line
}
close $report

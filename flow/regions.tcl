# Placement regions

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
lassign [vrd::bank_columns_box] banks_llx banks_lly banks_urx banks_ury

# Keep a unit's cells inside a box; other cells may enter it too
proc vrd::region {name pattern box} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box llx lly urx ury
  odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    if {![vrd::is_macro $inst] && [regexp $pattern [vrd::plain [$inst getName]]]} {
      $group addInst $inst
      incr count
    }
  }
  puts "Region $name: $count cells in ([vrd::fmt $llx] [vrd::fmt $lly]) to ([vrd::fmt $urx] [vrd::fmt $ury])"
}

# Input stage and bank mux in the channel between the bank columns, which
# the symbol pins feed over the west column
lassign [vrd::master_size fakeram_256x128] ram_width ram_height
vrd::region symbol_input {^u_sym_(in|store)[./]} \
  [list [expr {$banks_llx + $ram_width}] $banks_lly [expr {$banks_urx - $ram_width}] $banks_ury]

# Each engine and the RS decoder in its own area
set index 0
foreach box [vrd::engine_boxes] {
  vrd::region engine_$index "^g_engine\\\[$index\\\]\[./\]" $box
  incr index
}
vrd::region rs {^u_rs[./]} [vrd::rs_box]

# Block abstract and netlist

source [file join [file dirname [info script]] geometry.tcl]

puts "Hand-off abstract: reading [file tail $::env(HANDOFF_ODB)]"
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]

# Stop unless the keep-out's routing blockages are in the database, since
# the abstract must block the corner on every signal layer
lassign [vrd::keepout_box] keepout_llx keepout_lly keepout_urx keepout_ury
set dbu [$block getDbUnitsPerMicron]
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

# Block every layer that the layout uses over the whole outline, so the
# top routes over the block only on layers that it leaves free
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
puts "Hand-off abstract: wrote [file tail $::env(HANDOFF_LEF)]"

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

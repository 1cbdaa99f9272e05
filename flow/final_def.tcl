# Final DEF with the keep-out

source [file join [file dirname [info script]] geometry.tcl]

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [vrd::keepout_box] keepout_llx keepout_lly keepout_urx keepout_ury

# Keep the keep-out's routing blockages and drop the router's own.
# The stock final step deletes every obstruction from its DEF, and the M5 blockages over
# the macros' pin edges only steer the router, so they are no part of the hand-off.
set kept {}
set dropped 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] == round($keepout_llx * $dbu) && [$box yMin] == round($keepout_lly * $dbu)
      && [$box xMax] == round($keepout_urx * $dbu) && [$box yMax] == round($keepout_ury * $dbu)} {
    lappend kept [[$box getTechLayer] getName]
  } else {
    odb::dbObstruction_destroy $obstruction
    incr dropped
  }
}

# Stop unless the keep-out blocks every signal layer
set kept [lsort -unique $kept]
if {$kept ne {M1 M2 M3 M4 M5 M6 M7}} {
  utl::error FLW 943 "Keep-out routing blockages found on '$kept', expected M1 to M7."
}
puts "Final DEF: keep-out blocked on [join $kept {, }], $dropped router blockages dropped"

write_def $::env(FINAL_DEF)

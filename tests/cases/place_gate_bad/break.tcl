# Placed layout with two faults

read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the decoded-bit store into the keep-out and free it
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match *u_dec_store* [$inst getName]] && [[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$die xMax] - [[$inst getMaster] getWidth]}] [expr {[$die yMax] - [[$inst getMaster] getHeight]}]
    puts "Moved [$inst getName] into the keep-out"
  }
}

# Take one cell off its ground net
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VSS] disconnect
    puts "Disconnected [$inst getName]/VSS"
    break
  }
}

write_db $::env(BAD_DB)

# OpenROAD database of the routed block

# Read the kit's technology LEF first, then the cells and the macros
puts "Hand-off database: reading [llength $::env(HANDOFF_KIT_LEFS)] kit LEFs and [file tail $::env(HANDOFF_DEF)]"
foreach lef $::env(HANDOFF_KIT_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
puts "Hand-off database: [llength [$block getInsts]] instances, [llength [$block getNets]] nets, $routed routed"

write_db $::env(HANDOFF_DATABASE)
puts "Hand-off database: wrote [file tail $::env(HANDOFF_DATABASE)]"

# Bad OpenROAD databases of the small layout

foreach lef $::env(HANDOFF_KIT_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_BAD_DEF)
set block [ord::get_db_block]
set folder $::env(HANDOFF_BAD_DATABASES)

# Add a macro that the DEF lacks
set macro [odb::dbInst_create $block [[ord::get_db] findMaster fakeram_256x128] u_extra.u_macro]
$macro setLocation 2000 6000
$macro setPlacementStatus FIRM
write_db [file join $folder macro_added.odb]
puts "Bad databases: wrote macro_added.odb with macro [$macro getName]"
odb::dbInst_destroy $macro

# Destroy the wire of a routed net
set net [$block findNet u_tap.tdo_next]
odb::dbWire_destroy [$net getWire]
write_db [file join $folder wire_destroyed.odb]
puts "Bad databases: wrote wire_destroyed.odb without the wire of [$net getName]"

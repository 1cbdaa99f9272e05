# Release 1.1 dont_touch probe on the base database

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]

# Find a spare input on its group's tie net
set inst [$block findInst spare_g07_invx2_0]
set iterm [$inst findITerm A]
set tie [$iterm getNet]
puts "spare_g07_invx2_0 dont_touch [$inst isDoNotTouch], A on [$tie getName] dont_touch [$tie isDoNotTouch]"
if {![$inst isDoNotTouch] || ![$tie isDoNotTouch]} {
  utl::error FLW 985 "ECO probe: the spare or its tie net is not dont_touch in the base."
}

# Disconnect with dont_touch set, which the database must refuse
if {[catch {$iterm disconnect} message]} {
  puts "ECO probe: the database refused the disconnect: $message"
} else {
  utl::error FLW 986 "ECO probe: the database disconnected a pin of a dont_touch spare."
}
if {[$iterm getNet] ne $tie} {
  utl::error FLW 987 "ECO probe: the refused disconnect still moved the pin."
}

# Clear dont_touch as the edit does, and disconnect again
$inst setDoNotTouch 0
$tie setDoNotTouch 0
$iterm disconnect
if {[$iterm getNet] ne "NULL"} {
  utl::error FLW 988 "ECO probe: the pin stayed connected after dont_touch was cleared."
}
puts "ECO probe: with dont_touch cleared the pin was disconnected"

# Block constraints of one mode, resolved

# Load every corner, so that each port budget counts from the register
# nearest the mean clock arrival at all of them
set mode $::env(HANDOFF_MODE)
set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
puts "Hand-off constraints ($mode): reading [file tail $::env(HANDOFF_ODB)] at [join $corners {, }]"
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner [file join $::env(HANDOFF_SPEF_DIR) vrd_$corner.spef]
}

# Read the committed constraints behind the tree, then write them out
# with every procedure and variable resolved
set ::clock_tree_built 1
source $::env(HANDOFF_MODE_SDC)
foreach corner $corners {
  puts [format "Hand-off constraints (%s): worst setup slack %.1f ps, worst hold slack %.1f ps at %s" \
    $mode [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner] $corner]
}
set written $::env(HANDOFF_SDC).written
write_sdc -digits 6 $written

# Drop the library name from the drivers, which write_sdc takes from the
# first corner, so that the file reads at every corner
set stream [open $written]
set text [read $stream]
close $stream
regsub -all -line {^(set_driving_cell.*) -library \S+} $text {\1} text
set stream [open $::env(HANDOFF_SDC) w]
puts $stream "# Veery-VRD $mode mode, written by make handoff from constraints/[file tail $::env(HANDOFF_MODE_SDC)]"
puts $stream "# on the routed layout, with the port budgets resolved at [join $corners {, }]"
puts -nonewline $stream $text
close $stream
file delete $written
puts "Hand-off constraints ($mode): wrote [file tail $::env(HANDOFF_SDC)]"

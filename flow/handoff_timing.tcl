# Block timing view of one corner

# The session loads one corner only, so that the view's arcs belong to it
set corner $::env(HANDOFF_CORNER)
if {[llength $::env(HANDOFF_LIBS)] == 0} {
  utl::error FLW 951 "No Liberty files for corner $corner."
}
puts "Hand-off timing ($corner): reading [file tail $::env(HANDOFF_ODB)] with [llength $::env(HANDOFF_LIBS)] Liberty files"
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Extract the routed wires. The platform's rules hold one model, index 0,
# which the stock flow also takes, so every corner gets the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "Hand-off timing ($corner): wrote [file tail $::env(HANDOFF_SPEF)]"

# Read the functional constraints behind the tree, from the copy without
# driving cells, which the timing model would add to every arc. The loads
# that the constraints set count only once the parasitics are read again.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# Report the corner's slack for the log. Without the port drivers the
# inputs switch ideally, so hold from an input port reads worse here than
# in sign-off, by the drivers' delay.
puts [format "Hand-off timing (%s): worst setup slack %.1f ps, worst hold slack %.1f ps, inputs undriven" \
  $corner [sta::worst_slack -max] [sta::worst_slack -min]]

write_timing_model -library_name vrd_$corner -cell_name vrd $::env(HANDOFF_LIB)
puts "Hand-off timing ($corner): wrote [file tail $::env(HANDOFF_LIB)]"

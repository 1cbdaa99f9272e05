# Block timing view of one mode at one corner

# The session loads one corner only, so that the view's arcs belong to it
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
if {[llength $::env(HANDOFF_LIBS)] == 0} {
  utl::error FLW 951 "No Liberty files for corner $corner."
}
puts "Hand-off timing ($mode, $corner): reading [file tail $::env(HANDOFF_ODB)] with [llength $::env(HANDOFF_LIBS)] Liberty files"
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Read the mode's hand-off constraints from the copy without driving
# cells, which the timing model would add to every arc. The loads that
# the constraints set count only once the parasitics are read again.
source $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

# Report the slack for the log. Without the port drivers the inputs switch
# ideally, so hold from an input port reads worse here than in sign-off, by
# the drivers' delay.
puts [format "Hand-off timing (%s, %s): worst setup slack %.1f ps, worst hold slack %.1f ps, inputs undriven" \
  $mode $corner [sta::worst_slack -max] [sta::worst_slack -min]]

write_timing_model -library_name vrd_${mode}_$corner -cell_name vrd $::env(HANDOFF_LIB)
puts "Hand-off timing ($mode, $corner): wrote [file tail $::env(HANDOFF_LIB)]"

# Block parasitics of one corner

set corner $::env(HANDOFF_CORNER)
if {[llength $::env(HANDOFF_LIBS)] == 0} {
  utl::error FLW 951 "No Liberty files for corner $corner."
}
puts "Hand-off parasitics ($corner): reading [file tail $::env(HANDOFF_ODB)]"
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)

# Extract the routed wires. The platform's rules hold one model, index 0,
# which the stock flow also takes, so every corner gets the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(HANDOFF_SPEF)
puts "Hand-off parasitics ($corner): wrote [file tail $::env(HANDOFF_SPEF)]"

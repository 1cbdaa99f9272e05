# Worst slack of a hand-off SDC

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design vrd

# Stop on any message while the SDC is read, since each one is a
# constraint that the netlist does not take
with_output_to_variable messages {
  read_sdc $::env(HANDOFF_SDC)
}
if {[string trim $messages] ne ""} {
  puts $messages
  puts "Hand-off slack ($mode, $corner): [file tail $::env(HANDOFF_SDC)] does not read cleanly"
  exit 1
}
read_spef $::env(HANDOFF_SPEF)

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set result [open $::env(HANDOFF_RESULT) w]
puts $result [format "%s %s %.2f %.2f" $mode $corner $setup $hold]
close $result
puts [format "Hand-off slack (%s, %s): worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner $setup $hold]

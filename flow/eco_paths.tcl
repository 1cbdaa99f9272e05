# Slack of the paths that the ECO changes

set corner $::env(ECO_PATH_CORNER)
suppress_msg 1212
foreach lib $::env(ECO_PATH_LIBS) {
  read_liberty $lib
}
read_verilog $::env(ECO_PATH_NETLIST)
link_design vrd
read_sdc $::env(ECO_PATH_SDC)
read_spef $::env(ECO_PATH_SPEF)
set result [open $::env(ECO_PATH_REPORT) a]

# Print the worst setup and hold path through a net or to a pin
proc eco_worst {label filter} {
  global corner result
  foreach {side kind} {max setup min hold} {
    set ends [find_timing_paths {*}$filter -path_delay $side -group_path_count 1]
    if {[llength $ends] == 0} {
      set line [format "%-4s %-5s %-36s %9s  %s" $corner $kind $label "-" "no constrained path"]
    } else {
      set end [lindex $ends 0]
      set line [format "%-4s %-5s %-36s %9.1f  %s (%s) to %s (%s)" $corner $kind $label [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_property [get_property $end startpoint_clock] full_name] \
        [get_full_name [get_property $end endpoint]] [get_property [get_property $end endpoint_clock] full_name]]
    }
    puts $line
    puts $result $line
  }
}

# Registers whose next state the change alters
foreach name [split [string trim $::env(ECO_PATH_ENDPOINTS)] " "] {
  eco_worst $name [list -to [get_pins $name]]
}

# Nets that the change touches, where they exist
if {[info exists ::env(ECO_PATH_NETS)]} {
  foreach name [split [string trim [read [open $::env(ECO_PATH_NETS)]]] \n] {
    eco_worst $name [list -through [get_nets $name]]
  }
}
close $result

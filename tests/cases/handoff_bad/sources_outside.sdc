# Veery-VRD func mode of the small layout, with the port budgets left to the sign-off command
create_clock -name tck -period 20000.000000 [get_ports {tck}]
source /opt/signoff/sdc.tcl
set_input_delay 8000.000000 {*}[at_mean_arrival tck] -max [get_ports {tdi}]
set_output_delay 8000.000000 {*}[at_mean_arrival tck] -max [get_ports {tdo}]

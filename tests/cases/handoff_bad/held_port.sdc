# Veery-VRD func mode of the small layout, with tdi held
create_clock -name tck -period 20000.000000 [get_ports {tck}]
set_case_analysis 0 [get_ports {tdi}]

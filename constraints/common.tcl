# Veery-VRD constraints shared by every mode

# Uncertainty on every clock
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Related core and ctrl clocks
# The ctrl_clk port may arrive up to 30 ps apart from the core_clk port, because ctrl_clk is divided
# outside the block. Add that offset as inter-clock uncertainty to the paths between the two clocks.
set core_ctrl_offset 30
foreach {from to} {core_clk ctrl_clk ctrl_clk core_clk} {
  set_clock_uncertainty -setup [expr {33 + $core_ctrl_offset}] -from [get_clocks $from] -to [get_clocks $to]
  set_clock_uncertainty -hold [expr {8 + $core_ctrl_offset}] -from [get_clocks $from] -to [get_clocks $to]
}

# TCK crossings
if {$timing_mode ne "shift"} {
  # TCK is asynchronous to core_clk. The BIST request enters the core through a vrd_sync, so bound it
  # to one core period and drop its hold check.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks tck] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]

  # The acknowledge enters the TAP through a vrd_sync and the BIST result is sampled while it is stable,
  # so bound both to one core period and drop their hold checks.
  set_max_delay -ignore_clock_latency $core_period -from [get_clocks core_clk] -to [get_clocks tck]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
}

# Drivers and loads
set shift [expr {$timing_mode eq "shift"}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
if {!$shift} {
  set_load 10 [get_ports {m_axis_dec_* s_axil_* irq} -filter "direction == output"]
}

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ctrl_outside [at_mean_arrival ctrl_clk]
set tck_outside [at_mean_arrival tck]
set core_share [expr {0.4 * $core_period}]
set ctrl_share [expr {0.4 * $ctrl_period}]
set tck_share [expr {0.4 * $tck_period}]

# Symbol input
set budget [expr {$shift ? $core_share : 445}]
set inputs [get_ports s_axis_sym_* -filter "direction == input"]
set outputs [get_ports s_axis_sym_* -filter "direction == output"]
set_input_delay {*}$core_outside -max $budget $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max $budget $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# Decoded output
set budget [expr {$shift ? $core_share : 500}]
set inputs [get_ports m_axis_dec_* -filter "direction == input"]
set outputs [get_ports m_axis_dec_* -filter "direction == output"]
set_input_delay {*}$core_outside -max $budget $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max $budget $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# AXI4-Lite and interrupt
set budget [expr {$shift ? $ctrl_share : 1220}]
set inputs [get_ports s_axil_* -filter "direction == input"]
set outputs [get_ports {s_axil_* irq} -filter "direction == output"]
set_input_delay {*}$ctrl_outside -max $budget $inputs
set_input_delay {*}$ctrl_outside -min 0 $inputs
set_output_delay {*}$ctrl_outside -max $budget $outputs
set_output_delay {*}$ctrl_outside -min 0 $outputs

# Test access port
set inputs [get_ports {tms tdi trst_n}]
set outputs [get_ports {tdo tdo_en}]
set_input_delay {*}$tck_outside -max $tck_share $inputs
set_input_delay {*}$tck_outside -min 0 $inputs
set_output_delay {*}$tck_outside -max $tck_share $outputs
set_output_delay {*}$tck_outside -min 0 $outputs

# Scan
set inputs [get_ports {test_mode scan_en scan_in[*]}]
set outputs [get_ports scan_out[*]]
set_input_delay {*}$core_outside -max $core_share $inputs
set_input_delay {*}$core_outside -min 0 $inputs
set_output_delay {*}$core_outside -max $core_share $outputs
set_output_delay {*}$core_outside -min 0 $outputs

# Resets
set_input_delay {*}$core_outside -max $core_share [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$ctrl_outside -max $ctrl_share [get_ports ctrl_rst_n]
set_input_delay {*}$ctrl_outside -min 0 [get_ports ctrl_rst_n]

# core_rst_n is asynchronous and enters through a vrd_sync, so bound it to one core period and drop
# its hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# ctrl_rst_n is asynchronous and enters through a vrd_sync, so bound it to one ctrl period and drop
# its hold check.
set_max_delay -ignore_clock_latency $ctrl_period -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]

# trst_n resets the TAP asynchronously and is released while TMS is held at 1, so that any TCK edge
# leaves the TAP in Test-Logic-Reset. Bound it to one TCK period and drop its removal check.
set_max_delay -ignore_clock_latency $tck_period -from [get_ports trst_n]
set_false_path -hold -from [get_ports trst_n]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The macros have a typical view only, so derate them by 10%
set macros [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros

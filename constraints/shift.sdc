# Veery-VRD scan shift mode

set timing_mode shift

# Clocks at the tester's 100 MHz, aligned
set core_period 10000
set ctrl_period 10000
set tck_period 10000
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# Test mode is on, and scan_en stays free so that shift and capture paths are both timed
set_case_analysis 1 [get_ports test_mode]

# Read the shared part from beside this file, or from the project when the flow reads a copy
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir common.tcl]]} {
  set constraints_dir [file join $::env(DESIGN_DIR) .. constraints]
}
source [file join $constraints_dir common.tcl]

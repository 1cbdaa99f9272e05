# Veery-VRD scan capture mode

set timing_mode capture

# Find the shared part beside this file, or in the project when the flow reads a copy
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir common.tcl]]} {
  set constraints_dir [file join $::env(DESIGN_DIR) .. constraints]
}

# Periods of the speed grade that VRD_GRADE names
source [file join $constraints_dir grades.tcl]
vrd_grade_periods

# Clocks at speed
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# Test mode is on, so the macro wrappers return their registered write data
set_case_analysis 1 [get_ports test_mode]

# Scan shift is off for the capture cycle
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints_dir common.tcl]

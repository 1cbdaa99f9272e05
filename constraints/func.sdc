# Veery-VRD functional mode

set timing_mode func

# Find the shared part beside this file, or in the project when the flow reads a copy
set constraints_dir [file dirname [info script]]
if {![file exists [file join $constraints_dir common.tcl]]} {
  set constraints_dir [file join $::env(DESIGN_DIR) .. constraints]
}

# Periods of the speed grade that VRD_GRADE names
source [file join $constraints_dir grades.tcl]
vrd_grade_periods

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ctrl_clk -period $ctrl_period [get_ports ctrl_clk]
create_clock -name tck -period $tck_period [get_ports tck]

# Test mode is off in functional operation
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off in functional operation
set_case_analysis 0 [get_ports scan_en]

# Find the BIST-active register by its RTL name
set bist_active_register [get_cells -hierarchical -filter "full_name =~ u_mbist?bist_active*" *bist_active*]
set bist_active_output [get_pins -of_objects $bist_active_register -filter "direction == output"]

# The BIST-active register is low in functional operation, so every macro takes its functional ports.
# Its flip-flop drives QN, which holds the complement.
set_case_analysis [string match *QN [get_full_name $bist_active_output]] $bist_active_output

source [file join $constraints_dir common.tcl]

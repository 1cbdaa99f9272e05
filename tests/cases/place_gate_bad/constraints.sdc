# Functional constraints with two faults

source [file join [file dirname [info script]] .. .. .. constraints func.sdc]

# Name a port that does not exist
set_false_path -from [get_ports s_axis_sym_tfirst]

# Leave an output without a delay
unset_output_delay -clock core_clk [get_ports m_axis_dec_tlast]

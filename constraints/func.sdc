# Functional mode
source [file join [file dirname [info script]] functional.sdc]

# Transitions
# Data launched by clk is held to the layout's 1.0 ns. No board pin carries clk data in this mode, so the
# limit leaves the pads' own edges into the board's load to their tables.
set_max_transition -data_path 1.0 [get_clocks clk]

# Test pins
# test_mode changes only while rst_n is asserted, and scan_en is ignored outside scan mode.
set_case_analysis 0 [get_ports {test_mode[0]}]
set_case_analysis 0 [get_ports {test_mode[1]}]
set_case_analysis 0 [get_ports scan_en]

# Scan inputs
# scan_in reaches only the scan data pins of the chains' first flops, which scan_en = 0 leaves unused in this
# mode, so its value does not matter and we hold it low.
set_case_analysis 0 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_in[1]}]
set_case_analysis 0 [get_ports {scan_in[2]}]

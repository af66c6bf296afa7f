# Scan capture at the functional periods
source [file join [file dirname [info script]] functional.sdc]

# Transitions
# Data launched by clk is held to the layout's 1.0 ns. No board pin carries clk data in this mode, so the
# limit leaves the pads' own edges into the board's load to their tables.
set_max_transition -data_path 1.0 [get_clocks clk]

# Test pins
# Scan mode holds test_mode at 01, and scan_en stays low through the capture pulses.
set_case_analysis 1 [get_ports {test_mode[0]}]
set_case_analysis 0 [get_ports {test_mode[1]}]
set_case_analysis 0 [get_ports scan_en]

# Tester ports, 30% of the period each way
set_input_delay -clock clk -max 2.5 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay -clock hst_clk -max 3.0 [get_ports {scan_in[2]}]
set_input_delay -clock hst_clk -min 0.0 [get_ports {scan_in[2]}]

# Scan outputs
# The scan outputs carry the chain ends only while scan_en is high and are held low during capture, when the
# tester does not strobe them, so they need no delay here.

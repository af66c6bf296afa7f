# Memory BIST at the functional periods
source [file join [file dirname [info script]] functional.sdc]

# Test pins
# test_mode changes only while rst_n is asserted, and scan_en is ignored outside scan mode.
set_case_analysis 0 [get_ports {test_mode[0]}]
set_case_analysis 1 [get_ports {test_mode[1]}]
set_case_analysis 0 [get_ports scan_en]

# BIST status on the scan outputs, 30% of the period each way
set_output_delay -clock clk -max 2.5 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[0] scan_out[1]}]

# BIST status
# Done and fail are sticky and the tester reads them only once done is high, so they need no cycle. A 16 mA pad
# into the board's 10 pF alone takes most of a core cycle, and a bound of the shift period keeps them in check.
set_max_delay 40.0 -to [get_ports {scan_out[0] scan_out[1]}]
set_false_path -hold -to [get_ports {scan_out[0] scan_out[1]}]

# Scan inputs
# scan_in reaches only the scan data pins of the chains' first flops, which scan_en = 0 leaves unused in this
# mode, so its value does not matter and we hold it low.
set_case_analysis 0 [get_ports {scan_in[0]}]
set_case_analysis 0 [get_ports {scan_in[1]}]
set_case_analysis 0 [get_ports {scan_in[2]}]

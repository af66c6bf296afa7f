# Layout constraints: the functional clocks with the test pins left free
source [file join [file dirname [info script]] functional.sdc]

# Transitions
# The library's own limit of 2.5 ns is the last point of its delay tables, and a data edge that slow takes a
# sixth of the core period on its own. The layout holds every pin to 1.0 ns, an eighth of the period rounded
# down and inside the tables' 1.26 ns point. The clock trees aim at 0.15 ns. The pins that face the board keep
# their pads' edges, which no repair can change.
set_max_transition 1.0 [current_design]

# Forwarded clock before the tree
# Until the clock tree is built the clocks are ideal, and code_clk would leave out the delay of its own output pad
# into the board's load. We give it the slow corner's pad delay as latency for setup, and leave hold at the code
# port to the flow after the tree, because one ideal latency cannot stand for both corners.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency 4.5 [get_clocks code_clk]
    set_false_path -hold -to $host_outputs
} else {
    # A session that read these constraints before the tree reads them again after it, and drops both.
    unset_clock_latency [get_clocks code_clk]
    unset_path_exceptions -hold -to $host_outputs
}

# Test pins
# The layout times test_mode and scan_en as live inputs, so that shift paths get hold repair and the scan enable
# tree is sized at the core clock. Sign-off holds them by case analysis in each mode.
set test_inputs [get_ports {test_mode[*] scan_en scan_in[0] scan_in[1]}]
set_input_delay -clock clk -max 2.5 $test_inputs
set_input_delay -clock clk -min 0.0 $test_inputs
set_input_delay -clock hst_clk -max 3.0 [get_ports {scan_in[2]}]
set_input_delay -clock hst_clk -min 0.0 [get_ports {scan_in[2]}]

# test_mode changes only under rst_n, and scan_en only between shift and capture at the tester's pace, so
# neither needs a hold check against the clock trees' insertion delay. Their setup gets three core cycles, still
# less than the shift mode leaves (40 ns period, 12 ns input delay). One cycle is more than the scan enable's
# buffer chains across the core to its 11,000 loads can meet, and no sign-off mode times them at that period.
set_false_path -hold -from [get_ports {test_mode[*] scan_en}]
set_multicycle_path 3 -setup -from [get_ports {test_mode[*] scan_en}]

# The crossing bound of the functional constraints also starts at these pins, because here they launch on clk. Into
# the other two domains they get the same three core cycles. Sign-off holds test_mode by case analysis in every
# mode and times scan_en only in shift, at its 40 ns period.
set_max_delay -ignore_clock_latency 25.0 -from [get_ports {test_mode[*] scan_en scan_in[0] scan_in[1]}] \
    -to [get_clocks {hst_clk ring_clk}]

# Scan outputs
# The tester strobes scan_out only during shift and reads the BIST status once done is high, so these outputs get a
# bound of the shift period instead of a core cycle.
set_output_delay -clock clk -max 2.5 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
set_max_delay 40.0 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]

# Scan shift, every clock pad at 25 MHz from the tester

# Clocks
# The tester drives the three clock pads from one source in phase, so shift paths between domains are timed
# (chain 2 changes from hst_clk to ring_clk behind a lockup latch).
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name hst_clk -period 40.0 [get_ports hst_clk]
create_generated_clock -name code_clk -source [get_ports hst_clk] -divide_by 1 [get_ports code_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Board
set_input_transition 0.5 [all_inputs]
set_load 10.0 [all_outputs]

# Test pins
# Scan mode holds test_mode at 01, and scan_en stays high through the shift.
set_case_analysis 1 [get_ports {test_mode[0]}]
set_case_analysis 0 [get_ports {test_mode[1]}]
set_case_analysis 1 [get_ports scan_en]

# Ports on the clk domain, 30% of the period each way
set clk_inputs [get_ports {scan_in[0] scan_in[1]}]
set clk_outputs [get_ports {scan_out[0] scan_out[1]}]
set_input_delay -clock clk -max 12.0 $clk_inputs
set_input_delay -clock clk -min 0.0 $clk_inputs
set_output_delay -clock clk -max 12.0 $clk_outputs
set_output_delay -clock clk -min 0.0 $clk_outputs

# Ports on the host link, 30% of the period each way
set host_inputs [get_ports {hst_data[*] hst_valid hst_sos code_credit scan_in[2]}]
set host_outputs [get_ports {hst_credit code_data[*] code_inv code_valid code_eos}]
set_input_delay -clock hst_clk -max 12.0 $host_inputs
set_input_delay -clock hst_clk -min 0.0 $host_inputs
set_output_delay -clock code_clk -max 12.0 $host_outputs
set_output_delay -clock code_clk -min 0.0 $host_outputs

# Ports on the configuration ring, 30% of the period each way
set ring_inputs [get_ports {ring_si ring_ld}]
set ring_outputs [get_ports {ring_so scan_out[2]}]
set_input_delay -clock ring_clk -max 12.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk -max 12.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0 $ring_outputs

# Asynchronous resets
# In scan modes the reset pins reach every flop directly, and the tester changes them only between shifts, so they
# get a bound of the core clock's functional period instead of a clock edge.
# The zero input delay on clk only gives that bound a start point; the bound replaces the clock edge.
set_input_delay 0.0 -clock clk [get_ports {rst_n hst_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {rst_n hst_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n hst_rst_n ring_rst_n}]

# Pherkad-JXR clocks and ports at the functional periods (func, capture and bist modes)

# Core clock
create_clock -name clk -period 8.333 [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Host link, forwarded by the SoC and returned on code_clk
create_clock -name hst_clk -period 10.0 [get_ports hst_clk]
create_generated_clock -name code_clk -source [get_ports hst_clk] -divide_by 1 [get_ports code_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {hst_clk code_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {hst_clk code_clk}]

# Configuration ring
create_clock -name ring_clk -period 100.0 [get_ports ring_clk]
set_clock_uncertainty -setup 3.0 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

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

# Host link inputs, against hst_clk at its pad
set host_inputs [get_ports {hst_data[*] hst_valid hst_sos code_credit}]
set_input_delay -clock hst_clk -max 6.5 $host_inputs
set_input_delay -clock hst_clk -min 0.0 $host_inputs

# Host link outputs, against the forwarded code_clk at its pad
set host_outputs [get_ports {hst_credit code_data[*] code_inv code_valid code_eos}]
set_output_delay -clock code_clk -max 6.5 $host_outputs
set_output_delay -clock code_clk -min 0.0 $host_outputs

# Configuration ring ports, 45% of the ring period each way
set_input_delay -clock ring_clk -max 45.0 [get_ports {ring_si ring_ld}]
set_input_delay -clock ring_clk -min 0.0 [get_ports {ring_si ring_ld}]
set_output_delay -clock ring_clk -max 45.0 [get_ports ring_so]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_so]

# Clock domain crossings
# From clk the crossings start at registers. The reset pins launch on clk only to give their own bound below a
# start point, and the test pins stay in because the layout flow times them as live inputs on clk.
set clk_starts [concat [all_registers -clock clk] [get_ports {test_mode[*] scan_en scan_in[0] scan_in[1]}]]

# The three source clocks are asynchronous. Every crossing goes through a synchronizer, a Gray pointer or a
# held word behind a synchronized flag, so we bound its wire and logic delay to the faster clock's period and
# drop its hold check. Nothing crosses from the ring to the host link.
set_max_delay -ignore_clock_latency 8.333 -from $clk_starts -to [get_clocks {hst_clk ring_clk}]
set_max_delay -ignore_clock_latency 8.333 -from [get_clocks {hst_clk ring_clk}] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks hst_clk] -to [get_clocks ring_clk]
set_false_path -hold -from $clk_starts -to [get_clocks {hst_clk ring_clk}]
set_false_path -hold -from [get_clocks {hst_clk ring_clk}] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hst_clk] -to [get_clocks ring_clk]

# Asynchronous resets
# Each reset pin asserts asynchronously and is released through a synchronizer in every domain that it clears
# (or directly in scan modes), so it gets a bound of the core clock's period instead of a clock edge.
# The zero input delay on clk only gives that bound a start point; the bound replaces the clock edge.
set_input_delay 0.0 -clock clk [get_ports {rst_n hst_rst_n ring_rst_n}]
set_max_delay -ignore_clock_latency 8.333 -from [get_ports {rst_n hst_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n hst_rst_n ring_rst_n}]

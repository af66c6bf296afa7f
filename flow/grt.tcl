# Global route: first route, timing repair on its wires, then the route that detailed routing follows
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design cts
read_shift_mode
set reports $build/grt/reports
file mkdir $reports
run_hook grt

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# First route
set first [route_globally $reports/congestion_first.rpt]
puts "grt: first route ends with $first tracks of overflow"

# Repair on the global routes, hold at the fast corner
# The host link's outputs keep the hold that the clock tree stage gave them.
estimate_parasitics -global_routing
set before [instance_names]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
hold_host_outputs kept
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
hold_host_outputs timed
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
check_placement
global_connect

# Final route, which must end without overflow
set overflow [route_globally $reports/congestion.rpt]
estimate_parasitics -global_routing

# Reports
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold.rpt
set summary [open $reports/summary.txt w]
timing_summary $summary
report_hold_cells $before $summary
puts $summary "overflow_first $first"
puts $summary "overflow $overflow"
puts $summary "antenna_violations [check_antennas -report_file $reports/antenna.rpt]"
close $summary
report_design_area
puts [read [open $reports/summary.txt]]

run_hook grt_end
save_stage grt
if {$overflow > 0} { error "grt: the route ends with $overflow tracks of overflow, see $reports/congestion.rpt" }

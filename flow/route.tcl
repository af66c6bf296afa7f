# Detailed route on the global routes, then antenna repair
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design grt
read_shift_mode
set reports $build/route/reports
file mkdir $reports
run_hook route

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Detailed route
detailed_route -output_drc $reports/drc.rpt -verbose 1

# Antennas
# Diodes go beside the gates of each net that still breaks a rule, and the nets that they touch are routed again.
# They need free sites, so the plain fill leaves the rows while they are placed and comes back after.
set antennas [check_antennas -report_file $reports/antenna_first.rpt]
set round 0
while {$antennas > 0 && $round < 3} {
    global_route -start_incremental
    set before [instance_names]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} { odb::dbInst_destroy $inst }
    }
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    clear_decaps [new_instances $before]
    detailed_placement
    filler_placement -prefix FILL_ $::env(FILL_CELLS)
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $reports/drc.rpt -verbose 1
    set antennas [check_antennas -report_file $reports/antenna.rpt]
    incr round
}
global_connect

# Reports
set violations [router_violations $reports/drc.rpt]
estimate_parasitics -global_routing
set summary [open $reports/summary.txt w]
timing_summary $summary
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
puts $summary "antenna_rounds $round"
close $summary
puts [read [open $reports/summary.txt]]

run_hook route_end
save_stage route

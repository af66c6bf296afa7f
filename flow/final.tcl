# Final database: fill cells, checks, the DEF and netlist for sign-off, then timing on extracted wires
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "route"}]
set reports $build/final/reports
file mkdir $reports
run_hook final
set block [ord::get_db_block]

# Fill cells in the gaps that the decap cells leave
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Checks on the routed database
set violations [router_violations $reports/drc.rpt]
set antennas [check_antennas -report_file $reports/antenna.rpt]

# The database and DEF are written before extraction, which drops the router's patches.
save_stage final def netlist

# Timing on extracted wires
# The platform's rules hold one corner, so both corners read the same wires here. Sign-off extracts each corner
# with its own rules.
extract_wires $build/final/$top.spef
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold.rpt
set summary [open $reports/summary.txt w]
timing_summary $summary

# Slack of the worst endpoints, to set against sign-off's
set endpoints [open $reports/endpoints.tsv w]
foreach {kind delay corner} {setup max slow hold min fast} {
    foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        puts $endpoints [join [list $kind [get_full_name [get_property $path endpoint]] [get_property $path slack]] \t]
    }
}
close $endpoints
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
report_design_area
puts [read [open $reports/summary.txt]]
run_hook final_end

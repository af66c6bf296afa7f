# Final database: fill cells, checks, the DEF and netlist for sign-off, then timing on extracted wires
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design [expr {[info exists ::env(FINAL_FROM)] ? $::env(FINAL_FROM) : "route"}]
set reports $build/final/reports
file mkdir $reports
run_hook final
set block [ord::get_db_block]

# Cells moved and nets routed again
# Sign-off's router check found a Metal2 spacing fault on a net at a cell's pin that the layout tool's own check
# does not report. Routing the net alone again kept the same pin access, so the cell moves by the given distance
# first, with every other cell locked, and all its nets are routed again with those listed. The fill leaves the
# rows while the cell moves and comes back below.
if {[llength $::env(FINAL_REROUTE_NETS)] || [llength $::env(FINAL_MOVE_CELLS)]} {
    foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    if {[llength $::env(FINAL_MOVE_CELLS)]} {
        foreach inst [$block getInsts] {
            if {[string match FILL_* [$inst getName]]} { odb::dbInst_destroy $inst }
        }
    }
    foreach {name distance} $::env(FINAL_MOVE_CELLS) {
        set moved [$block findInst $name]
        if {$moved eq "NULL"} { error "final: no cell $name to move" }
        lassign [$moved getLocation] x y
        set locked {}
        foreach inst [$block getInsts] {
            if {$inst ne $moved && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        $moved setLocation [expr {$x + round($distance * [$block getDbUnitsPerMicron])}] $y
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        check_placement
        puts "final: $name moved from $x $y to [$moved getLocation]"
        foreach iterm [$moved getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    foreach name $::env(FINAL_REROUTE_NETS) {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "final: no net $name to route again" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/reroute_drc.rpt -verbose 1
    puts "final: [llength $::env(FINAL_REROUTE_NETS)] nets routed again"
}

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

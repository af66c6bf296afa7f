# Placement: global placement, scan chains by location, repair, detailed placement, timing repair
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_design grid
set reports $build/place/reports
file mkdir $reports
run_hook place

# First placement, then the chains by location
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
scan_stitch
global_connect

# Every endpoint of the layout's constraints is timed, but for the forwarded clock's own port
set sources [concat {*}[lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]]
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
set untimed [lmap line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name] || $name in $sources} continue
    set name
}]
if {[llength $untimed]} {
    error "place: the constraints leave endpoints untimed: [lrange $untimed 0 9]"
}

global_placement -incremental -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Electrical repair, with the scan enable tree
estimate_parasitics -placement
repair_design
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# Timing repair at placement, hold at the fast corner
estimate_parasitics -placement
set before [instance_names]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
optimize_mirroring
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold.rpt
set summary [open $reports/summary.txt w]
foreach clock {clk hst_clk code_clk ring_clk} {
    set paths [find_timing_paths -path_delay max -corner slow -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $summary "setup_wns_slow $clock $slack"
}
foreach clock {clk hst_clk code_clk ring_clk} {
    set paths [find_timing_paths -path_delay min -corner fast -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    puts $summary "hold_wns_fast $clock $slack"
}
puts $summary "setup_wns_slow all [worst_slack -max -corner slow]"
puts $summary "hold_wns_fast all [worst_slack -min -corner fast]"
puts $summary "setup_tns_slow [total_negative_slack -max -corner slow]"
puts $summary "hold_tns_fast [total_negative_slack -min -corner fast]"

# Hold cells in front of the SRAM inputs, and cell density in the SRAM channels
report_hold_cells $before $summary
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set lower {}
set upper {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(COEFFICIENT_RAM)} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        dict lappend lower [$box yMax] [$box xMin] [$box xMax]
    } else {
        lappend upper [$box yMin]
    }
}
# Each channel lies between a pair's lower macros and the upper ones above them, across both columns.
dict for {yl edges} $lower {
    set yh [tcl::mathfunc::min {*}[lmap y $upper { expr {$y > $yl ? $y : 1e12} }]]
    set xl [tcl::mathfunc::min {*}$edges]
    set xh [tcl::mathfunc::max {*}$edges]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
        lassign [scan_center $inst] x y
        if {$x >= $xl && $x <= $xh && $y >= $yl && $y <= $yh} {
            set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
        }
    }
    puts $summary [format "channel_density %.1f%% above y %.1f um" [expr {100.0 * $area / (($xh - $xl) * double($yh - $yl))}] [expr {$yl / double($dbu)}]]
}
close $summary
report_design_area
puts [read [open $reports/summary.txt]]

run_hook place_end
save_stage place def netlist

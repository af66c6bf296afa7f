# Global route: first route, timing repair on its wires, the route that detailed routing follows, decap cells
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

# Decap cells
# Every row gap outside the hard blockages takes decap cells, the largest first, and plain fill where no decap cell
# fits. The routed repair lays fill of the kinds that it finds in the rows, and stopped on one-site gaps when
# these held decap cells alone.
proc by_width {names} {
    lsort -integer -decreasing -index 0 [lmap name $names {
        set master [[ord::get_db] findMaster $name]
        list [$master getWidth] $master
    }]
}
proc insert_decaps {} {
    set block [ord::get_db_block]
    set masters [concat [by_width $::env(DECAP_CELLS)] [by_width $::env(FILL_CELLS)]]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set hard {}
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} { lappend hard [$blockage getBBox] }
    }
    set count 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set site [$row getSpacing]
        set spans [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
        foreach cut $hard {
            if {[$cut yMin] < [$box yMax] && [$cut yMax] > [$box yMin]} { lappend spans [list [$cut xMin] [$cut xMax]] }
        }
        lappend spans [list [$box xMax] [$box xMax]]
        set cursor [$box xMin]
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > [$box xMax]} { set low [$box xMax] }
            set x [expr {[$box xMin] + ($cursor - [$box xMin] + $site - 1) / $site * $site}]
            foreach item $masters {
                lassign $item width master
                set prefix [expr {[$master getName] in $::env(DECAP_CELLS) ? "DECAP" : "FILL"}]
                while {$x + $width <= $low} {
                    set inst [odb::dbInst_create $block $master "${prefix}_[incr count]"]
                    $inst setOrient [$row getOrient]
                    $inst setLocation $x [$box yMin]
                    $inst setPlacementStatus FIRM
                    incr x $width
                }
            }
            if {$high > $cursor} { set cursor $high }
        }
    }
    return $count
}
set decaps [insert_decaps]
global_connect
puts "grt: $decaps decap and fill cells"

# Decap cells by region of the floorplan
# Regions follow the coefficient SRAMs: the bands west, east, south and north of the array (the quantizer map
# SRAM stands in the north band), the three channels, and the gap between the columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rams [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $::env(COEFFICIENT_RAM) ? $inst : [continue]} }]
set array_xl [tcl::mathfunc::min {*}[lmap ram $rams { [$ram getBBox] xMin }]]
set array_xh [tcl::mathfunc::max {*}[lmap ram $rams { [$ram getBBox] xMax }]]
set array_yl [tcl::mathfunc::min {*}[lmap ram $rams { [$ram getBBox] yMin }]]
set array_yh [tcl::mathfunc::max {*}[lmap ram $rams { [$ram getBBox] yMax }]]
set middle [expr {($array_xl + $array_xh) / 2}]
set gap_xl [tcl::mathfunc::max {*}[lmap ram $rams { expr {[[$ram getBBox] xMax] < $middle ? [[$ram getBBox] xMax] : [continue]} }]]
set gap_xh [tcl::mathfunc::min {*}[lmap ram $rams { expr {[[$ram getBBox] xMin] > $middle ? [[$ram getBBox] xMin] : [continue]} }]]
set channels {}
foreach ram $rams {
    if {[$ram getOrient] ne "MX"} continue
    set channel_low [[$ram getBBox] yMax]
    set channel_high [tcl::mathfunc::min {*}[lmap other $rams { expr {[[$other getBBox] yMin] > $channel_low ? [[$other getBBox] yMin] : [continue]} }]]
    lappend channels [list $channel_low $channel_high]
}
set channels [lsort -unique -integer -index 0 $channels]
proc region_of {x y} {
    if {$x < $::array_xl} { return "west band" }
    if {$x > $::array_xh} { return "east band" }
    if {$y < $::array_yl} { return "south band" }
    if {$y > $::array_yh} { return "north band" }
    set index 0
    foreach channel $::channels {
        if {$y >= [lindex $channel 0] && $y <= [lindex $channel 1]} { return "channel $index" }
        incr index
    }
    if {$x > $::gap_xl && $x < $::gap_xh} { return "column gap" }
    return "array, other"
}
set farads [dict create {*}$::env(DECAP_FARADS)]
set by_region [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $::env(DECAP_CELLS)} continue
    set box [$inst getBBox]
    set region [region_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict update by_region $region entry {
        dict incr entry $master
        dict set entry farads [expr {[dict exists $entry farads] ? [dict get $entry farads] + [dict get $farads $master] : [dict get $farads $master]}]
    }
}
set report [open $reports/decap.txt w]
puts $report [format "%-14s %9s %9s %10s" region decap_8 decap_4 nF]
set total_cells 0
set total_farads 0.0
foreach region [lsort [dict keys $by_region]] {
    set entry [dict get $by_region $region]
    set large [expr {[dict exists $entry sg13g2_decap_8] ? [dict get $entry sg13g2_decap_8] : 0}]
    set small [expr {[dict exists $entry sg13g2_decap_4] ? [dict get $entry sg13g2_decap_4] : 0}]
    puts $report [format "%-14s %9d %9d %10.3f" $region $large $small [expr {[dict get $entry farads] * 1e9}]]
    incr total_cells [expr {$large + $small}]
    set total_farads [expr {$total_farads + [dict get $entry farads]}]
}
puts $report [format "%-14s %19d %10.3f" total $total_cells [expr {$total_farads * 1e9}]]
close $report
puts [read [open $reports/decap.txt]]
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
puts $summary [format "decap_cells %d, %.3f nF" $total_cells [expr {$total_farads * 1e9}]]
close $summary
report_design_area
puts [read [open $reports/summary.txt]]

run_hook grt_end
save_stage grt
if {$overflow > 0} { error "grt: the route ends with $overflow tracks of overflow, see $reports/congestion.rpt" }

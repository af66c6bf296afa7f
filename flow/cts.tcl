# Clock trees from the clock pads, then timing repair on propagated clocks
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design place
set reports $build/cts/reports
file mkdir $reports
run_hook cts

# Trees of clk, hst_clk and ring_clk, and the forwarded code_clk behind hst_clk
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -max_skew $::env(CTS_MAX_SKEW)
estimate_parasitics -placement
repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# Timing repair with the trees, hold at the fast corner
estimate_parasitics -placement
set before [instance_names]
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold.rpt
report_clock_skew -setup > $reports/skew.rpt
set summary [open $reports/summary.txt w]
foreach clock {clk hst_clk code_clk ring_clk} {
    foreach {kind delay corner} {setup max slow hold min fast} {
        set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
        puts $summary "${kind}_wns_$corner $clock $slack"
    }
}
puts $summary "setup_tns_slow [total_negative_slack -max -corner slow]"
puts $summary "hold_tns_fast [total_negative_slack -min -corner fast]"
report_hold_cells $before $summary

# Clock arrival at the host link's port registers, against their mean. These are the flops that the input
# pads reach and those that drive the output pads, through buffers.
proc port_flops {net direction {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {$direction eq "in" && ![$iterm isInputSignal] || $direction eq "out" && ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isPad]} continue
        if {[$inst isBlock]} continue
        if {[regexp {^sg13g2_s?dfr} [$master getName]]} {
            lappend found $inst
        } elseif {$depth < 40 && [regexp {^sg13g2_(buf_|dlygate|inv_)} [$master getName]]} {
            foreach other [$inst getITerms] {
                if {[$other getNet] eq "NULL" || [$other getSigType] ne "SIGNAL"} continue
                if {$direction eq "in" && [$other isOutputSignal] || $direction eq "out" && [$other isInputSignal]} {
                    lappend found {*}[port_flops [$other getNet] $direction [expr {$depth + 1}]]
                }
            }
        }
    }
    return $found
}
set registers {}
foreach port {hst_data hst_valid hst_sos code_credit hst_credit code_data code_inv code_valid code_eos} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp "^${port}(\\\[\[0-9\]+\\\])?\$" [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set pad [$iterm getInst]
            if {![[$pad getMaster] isPad]} continue
            set inner [expr {[$bterm getIoType] eq "INPUT" ? [$pad findITerm p2c] : [$pad findITerm c2p]}]
            foreach inst [port_flops [$inner getNet] [expr {[$bterm getIoType] eq "INPUT" ? "in" : "out"}]] {
                dict set registers [$inst getName] [sta::db_inst_to_sta $inst]
            }
        }
    }
}
foreach corner {slow fast} {
    set arrivals {}
    dict for {name inst} $registers {
        foreach clock_pin [get_pins -of_objects $inst -filter "name == CLK"] {
            with_output_to_variable text { report_arrival -scene $corner -digits 4 $clock_pin }
            if {[regexp {\(hst_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                lappend arrivals [expr {($early + $late) / 2.0}]
            }
        }
    }
    if {![llength $arrivals]} { error "cts: no clock arrival at the host link's port registers" }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set spread [tcl::mathfunc::max {*}[lmap value $arrivals { expr {abs($value - $mean)} }]]
    puts $summary [format "host_port_registers_$corner %d, mean arrival %.3f ns, farthest %.3f ns from it" \
                       [llength $arrivals] $mean $spread]
}
close $summary
puts [read [open $reports/summary.txt]]

run_hook cts_end
save_stage cts def netlist

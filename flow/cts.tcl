# Clock trees from the clock pads, the forwarded clock, the scan chains by leaf, then timing repair on propagated clocks
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_design place
set block [ord::get_db_block]
set reports $build/cts/reports
file mkdir $reports
run_hook cts

# Trees of clk, hst_clk and ring_clk, each from its pad
# Every clk sink is on the one tree, the SRAMs' A_CLK and A_BIST_CLK pins with the registers. The forwarded
# code_clk leaves through the code_clk pad, which the tree reaches as a sink of hst_clk.
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) -max_skew $::env(CTS_MAX_SKEW) \
    -max_slew $::env(CTS_MAX_SLEW)

# Forwarded clock on the code port's own leaf
# The code_clk pad joins the leaf net that clocks most of the code port's output flops, so that the SoC's
# strobe and the data it captures share every buffer of the tree. A leaf that is already at the fanout
# limit keeps its loads, and the pad stays on a leaf of the same parent.
set leaves [dict create]
foreach flop [host_port_flops $::env(CODE_PORT_OUTPUTS)] {
    dict incr leaves [[$flop findITerm CLK] getNet]
}
set clock_pad [[[$block findBTerm code_clk] getNet] getITerms]
set clock_pad [[lindex [lmap iterm $clock_pad { expr {[[[$iterm getInst] getMaster] isPad] ? $iterm : [continue]} }] 0] getInst]
set clock_pin [$clock_pad findITerm c2p]
set old_net [$clock_pin getNet]
set moved 0
foreach {net count} [lsort -stride 2 -index 1 -integer -decreasing $leaves] {
    if {$net eq $old_net} { set moved 1; break }
    if {[llength [$net getITerms]] - 1 >= $::env(CTS_CLUSTER_SIZE)} continue
    $clock_pin disconnect
    $clock_pin connect $net
    set old_driver [[$old_net getFirstOutput] getInst]
    if {[llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $old_driver
        odb::dbNet_destroy $old_net
    }
    puts "cts: code_clk pad on [$net getName], beside $count code port flops"
    set moved 1
    break
}
if {!$moved} { puts "cts: every leaf of the code port is full, so code_clk keeps its own leaf" }

# Chains again, leaf by leaf
scan_restitch

# Constraints with the trees built
# The flow's constraints are read again now that the clocks propagate, as sign-off reads them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_shift_mode
estimate_parasitics -placement
repair_clock_nets
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# Timing repair with the trees, hold at the fast corner
estimate_parasitics -placement
set before [instance_names]
hold_host_outputs kept
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
hold_host_outputs timed
detailed_placement

# Hold at the host link's outputs, by hand
# Each output gets a chain of delay cells in front of its pad, the largest first, until its hold at the fast
# corner lies in a window above the target. The code_clk pad rises into the board's load about 0.5 ns slower
# than a data pad falls, so hold there misses by about that much without the chain. Left to the repair, which
# judges the forwarded clock with both corners loaded, these outputs are padded well past its margin and their
# setup at the slow corner is gone, so the repair does not see their hold.
proc port_slack {port kind corner} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -to [get_ports $port] -group_path_count 1]
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}
set delay_cells 0
foreach bterm [$block getBTerms] {
    if {![regexp $::env(HOST_LINK_PORTS) [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} continue
    set port [$bterm getName]
    set pad [lindex [lmap iterm [[$bterm getNet] getITerms] { expr {[[[$iterm getInst] getMaster] isPad] ? [$iterm getInst] : [continue]} }] 0]
    set index 0
    foreach cell $::env(CODE_PORT_DELAY_CELLS) {
        while {[port_slack $port min fast] < $::env(CODE_PORT_HOLD_TARGET)} {
            set name "port_delay_[string map {[ _ ] {}} $port]_$index"
            set driver [[[[$pad findITerm c2p] getNet] getFirstOutput] getInst]
            set location [lmap value [$driver getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
            set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins [$pad getName]/c2p] -location $location \
                          -buffer_name $name -net_name "${name}_net"]
            if {[port_slack $port min fast] > $::env(CODE_PORT_HOLD_TARGET) + $::env(CODE_PORT_HOLD_SPAN)} {
                remove_buffers [list $inst]
                break
            }
            set_dont_touch $inst
            incr index
            incr delay_cells
        }
    }
    puts [format "cts: %s has %d delay cells, hold %.3f ns at the fast corner, setup %.3f ns at the slow one" $port $index \
              [port_slack $port min fast] [port_slack $port max slow]]
}

detailed_placement
check_placement
global_connect

# Reports
estimate_parasitics -placement
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold.rpt
report_clock_skew -setup > $reports/skew.rpt
set summary [open $reports/summary.txt w]
timing_summary $summary
report_hold_cells $before $summary
puts $summary "code_port_delay_cells $delay_cells"

# Clock arrival at the host link's port registers, against their mean
set registers [host_port_flops $::env(HOST_LINK_PORTS)]
foreach corner {slow fast} {
    set arrivals {}
    foreach inst $registers {
        foreach clock_pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == CLK"] {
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

# Every SRAM clock pin on a tree buffer
set untreed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK A_BIST_CLK} {
        set driver [[[$inst findITerm $name] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf* [[[$driver getInst] getMaster] getName]]} { lappend untreed "[$inst getName]/$name" }
    }
}
puts $summary "sram_clock_pins_off_the_tree [llength $untreed] [lrange $untreed 0 3]"
close $summary
puts [read [open $reports/summary.txt]]

run_hook cts_end
save_stage cts def netlist

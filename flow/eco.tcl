# ECO on the routed design: the host link's delay chains and useful skew set on extracted wires, then repair
source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
load_design route
read_shift_mode
set block [ord::get_db_block]
set reports $build/eco/reports
file mkdir $reports
run_hook eco

foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc port_slack {port kind corner} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -to [get_ports -quiet $port] -group_path_count 1]
    if {![llength $paths]} { set paths [find_timing_paths -path_delay $kind -corner $corner -from [get_ports $port] -group_path_count 1] }
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}

# Early and late delay of a cell from input A to output X, from the arrival times at its pins
proc arrivals {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    set found {}
    foreach {- edge early late} [regexp -all -inline {([rf]) ([-0-9.]+):([-0-9.]+)} $text] { dict set found $edge [list $early $late] }
    return $found
}
proc cell_delay {inst corner kind} {
    set name [$inst getName]
    set in [arrivals [get_pins $name/A] $corner]
    set out [arrivals [get_pins $name/X] $corner]
    set delays {}
    foreach edge {r f} {
        if {![dict exists $in $edge] || ![dict exists $out $edge]} continue
        set index [expr {$kind eq "max" ? 1 : 0}]
        lappend delays [expr {[lindex [dict get $out $edge] $index] - [lindex [dict get $in $edge] $index]}]
    }
    expr {$kind eq "max" ? [tcl::mathfunc::max {*}$delays] : [tcl::mathfunc::min {*}$delays]}
}

# Cells of one fan-out in a row from a pad pin towards the register, or back from the pad pin to the register
proc port_chain {iterm direction} {
    set chain {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
        if {$direction eq "in"} {
            set loads [lmap other [$net getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
            if {[llength $loads] != 1} break
            set inst [[lindex $loads 0] getInst]
        } else {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set inst [$driver getInst]
        }
        if {![regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]} break
        lappend chain $inst
        set next [expr {$direction eq "in" ? "X" : "A"}]
        set net [[$inst findITerm $next] getNet]
        if {$net eq "NULL"} break
    }
    return $chain
}

extract_wires $build/eco/routed.spef
set summary [open $reports/summary.txt w]
puts $summary "# before the ECO, on extracted wires"
timing_summary $summary

# Placement and connections as routed, to find the cells and nets that an edit changes
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}
# Cells that are new since the snapshot or changed in master, place or orientation, in the block's order,
# leaving out the masters listed
proc changed_instances {{leave_out {}}} {
    lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $leave_out} continue
        if {[dict exists $::placed [$inst getName]] && [dict get $::placed [$inst getName]] eq [cell_state $inst]} continue
        set inst
    }
}
proc snapshot {} {
    set ::placed [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set ::placed [$inst getName] [cell_state $inst] }
    set ::connected [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} { dict set ::connected [$net getName] [net_pins $net] }
    }
}

# Legalization of the new and changed cells alone, then routing of every net that is new, has other pins, or
# meets a cell that is new, moved or changed, with antenna repair; returns the count of those nets
proc reroute_changes {} {
    set block [ord::get_db_block]
    set spacers [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]

    # Decap and fill cells are left out of the clearing, which would otherwise remove them
    # while the list still holds them.
    incr ::decaps_cleared [clear_decaps [changed_instances $spacers]]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::placed [$inst getName]]} continue
        if {[dict get $::placed [$inst getName]] eq [cell_state $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {[catch {detailed_placement} message]} {
        # In a full cluster a new cell can find no gap between locked cells. The cells up to two clearances from a
        # new or changed cell may then move too, and their nets are routed again with the rest. Decap and fill
        # cells there go, as in the clearing.
        puts "eco: $message, so the cells near the changed ones are unlocked"
        set bin [expr {round($::env(DECAP_CLEARANCE) * [$block getDbUnitsPerMicron])}]
        set near [dict create]
        foreach inst [changed_instances $spacers] {
            set box [$inst getBBox]
            for {set x [expr {[$box xMin] / $bin - 1}]} {$x <= [$box xMax] / $bin + 1} {incr x} {
                for {set y [expr {[$box yMin] / $bin - 1}]} {$y <= [$box yMax] / $bin + 1} {incr y} { dict set near $x,$y 1 }
            }
        }
        set unlocked 0
        set kept {}
        foreach inst $locked {
            set box [$inst getBBox]
            if {![dict exists $near [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]]} {
                lappend kept $inst
            } elseif {[[$inst getMaster] getName] in $spacers} {
                odb::dbInst_destroy $inst
                incr ::decaps_cleared
            } else {
                $inst setPlacementStatus PLACED
                incr unlocked
            }
        }
        set locked $kept
        puts "eco: $unlocked cells unlocked"
        detailed_placement
    }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement

    set touched [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        if {![dict exists $::connected [$net getName]] || [dict get $::connected [$net getName]] ne [net_pins $net]} {
            dict set touched [$net getName] $net
        }
    }
    foreach inst [changed_instances] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $::reports/drc.rpt -verbose 1
    set ::antennas [check_antennas -report_file $::reports/antenna.rpt]
    for {set round 0} {$::antennas > 0 && $round < 3} {incr round} {
        global_route -start_incremental
        set before [instance_names]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} { odb::dbInst_destroy $inst }
        }
        repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
        incr ::decaps_cleared [clear_decaps [new_instances $before]]
        detailed_placement
        filler_placement -prefix FILL_ $::env(FILL_CELLS)
        global_connect
        global_route -end_incremental
        detailed_route -output_drc $::reports/drc.rpt -verbose 1
        set ::antennas [check_antennas -report_file $::reports/antenna.rpt]
    }
    global_connect
    return [dict size $touched]
}
set decaps_cleared 0
snapshot
global_route -start_incremental

# Host link delay chains
# The hold repairs before routing judged the hst_clk tree on estimated wires, which put it about 0.2 ns late at
# the fast corner, so the chains in front of the capture flops came out long. Cells of a chain go, the slowest
# first, while setup at the slow corner misses its margin and hold at the fast corner keeps its target.
set trimmed {}
foreach bterm [$block getBTerms] {
    if {![regexp $::env(HOST_LINK_PORTS) [$bterm getName]]} continue
    set port [$bterm getName]
    set pad [lindex [lmap iterm [[$bterm getNet] getITerms] { expr {[[[$iterm getInst] getMaster] isPad] ? [$iterm getInst] : [continue]} }] 0]
    set chain [expr {[$bterm getIoType] eq "INPUT" ? [port_chain [$pad findITerm p2c] in] : [port_chain [$pad findITerm c2p] out]}]
    set setup [port_slack $port max slow]
    set hold [port_slack $port min fast]
    set cells [lsort -real -decreasing -index 0 [lmap inst $chain { list [cell_delay $inst slow max] [cell_delay $inst fast min] $inst }]]
    foreach cell $cells {
        lassign $cell late early inst
        if {$setup >= $::env(ECO_SKEW_MARGIN)} break
        if {$hold - $early < $::env(CODE_PORT_HOLD_TARGET)} continue
        set setup [expr {$setup + $late}]
        set hold [expr {$hold - $early}]
        lappend trimmed $inst
    }
}
puts "eco: [llength $trimmed] delay cells taken out of the host link's chains"
if {[llength $trimmed]} {
    foreach inst $trimmed { unset_dont_touch [sta::db_inst_to_sta $inst] }
    remove_buffers {*}[lmap inst $trimmed { $inst getName }]
}

# Useful skew at the registers that still capture late
# A register whose own paths onward and hold have room gets its clock later by a buffer in front of its clock
# pin, one buffer at a time, while setup into it misses the margin and hold into it keeps its own.
proc pin_slack {pin kind corner {from 0}} {
    set option [expr {$from ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay $kind -corner $corner $option [get_pins $pin] -group_path_count 1]
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}
# Registers on the host link's port paths are left out, because the port rule holds their clock arrivals within
# 300 ps of each other.
set port_registers [dict create]
foreach inst [host_port_flops $::env(HOST_LINK_PORTS)] { dict set port_registers [$inst getName] 1 }
proc skew_late_registers {} {
    set block [ord::get_db_block]
    set skewed 0
    foreach path [find_timing_paths -path_delay max -corner slow -slack_max $::env(ECO_SKEW_MARGIN) -group_path_count 50 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        set register [string range $pin 0 [string last / $pin]-1]
        if {[dict exists $::port_registers $register]} continue
        set clock_pin [get_pins -quiet $register/CLK]
        if {![llength $clock_pin]} continue
        set inst [$block findInst $register]
        for {set count 0} {$count < $::env(ECO_SKEW_BUFFERS)} {incr count} {
            if {[pin_slack $pin max slow] >= $::env(ECO_SKEW_MARGIN)} break
            if {[pin_slack $register/CLK max slow 1] < 1.0} break
            set location [lmap value [$inst getLocation] { expr {$value / double([$block getDbUnitsPerMicron])} }]
            set name "useful_skew_[incr ::skew_buffers]"
            set buffer [insert_buffer -buffer_cell $::env(ECO_SKEW_CELL) -load_pins $clock_pin -location $location \
                            -buffer_name $name -net_name "${name}_net"]
            if {[pin_slack $pin min fast] < $::env(ECO_HOLD_MARGIN)} {
                remove_buffers [list $buffer]
                break
            }
            incr skewed
        }
    }
    return $skewed
}
set skew_buffers 0
set skewed [skew_late_registers]
puts "eco: $skewed clock buffers for useful skew"

set rerouted [reroute_changes]
puts "eco: $rerouted nets routed again after the chains and the skew"

# Repair of what still misses, on extracted wires, with the host link's outputs kept as they are
hold_host_outputs kept
run_hook eco_routed
hold_host_outputs timed
extract_wires $build/eco/repaired.spef
puts $summary "# after the routed repair, on sign-off's extraction"
timing_summary $summary

# Slew and load on extracted wires, skew again where setup still misses, and hold behind the skew
# Nets that cross a macro row go round it and come out longer than their estimates, so the electrical repair
# reads the extracted wires of each corner.
# A macro input that the repair leaves near its slew limit gets a buffer of its own beside the pin. The SRAMs'
# limit is 0.595 ns at the slow corner, and the drivers of some data inputs have only one size.
proc buffer_slow_macro_pins {} {
    set count 0
    foreach macro [[ord::get_db_block] getInsts] {
        if {![[$macro getMaster] isBlock]} continue
        foreach pin [get_pins -of_objects [sta::db_inst_to_sta $macro] -filter "direction == input"] {
            if {[string match *CLK [get_property $pin lib_pin_name]] || [get_property $pin slew_max] < $::env(ECO_MACRO_PIN_SLEW)} continue
            set box [[$macro findITerm [get_property $pin lib_pin_name]] getBBox]
            set location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
            set name "macro_pin_buffer_[incr ::macro_pin_buffers]"
            insert_buffer -buffer_cell $::env(ECO_PIN_BUFFER) -load_pins $pin -location $location \
                -buffer_name $name -net_name "${name}_net"
            incr count
        }
    }
    return $count
}
set macro_pin_buffers 0
set pin_buffers 0

# Each round reads the wires of the round before, since repaired nets are judged on estimates until routed.
# Rounds after the second run only while setup or hold still misses, or while the round before changed cells
# for slew or load, since a rerouted net can go round a macro and come out slower than its estimate.
set electrical_changes 1
proc worst_slack_of {delay corner} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}
set electrical 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    extract_wires $build/eco/rerouted.spef
    if {$round > 2 && !$electrical_changes && [worst_slack_of max slow] >= $::env(ECO_SPEF_SETUP_MARGIN) &&
        [worst_slack_of min fast] >= 0} break
    puts "eco: electrical and timing round $round"
    snapshot
    global_route -start_incremental
    repair_design -slew_margin $::env(ECO_LIMIT_MARGIN) -cap_margin $::env(ECO_LIMIT_MARGIN)
    incr pin_buffers [buffer_slow_macro_pins]
    set electrical_changes [llength [changed_instances]]
    puts "eco: $electrical_changes cells new or changed for slew and load"
    repair_timing -setup -setup_margin $::env(ECO_SPEF_SETUP_MARGIN)
    incr skewed [skew_late_registers]
    hold_host_outputs kept
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
    hold_host_outputs timed
    incr electrical [reroute_changes]
}

# Closing rounds
# When the rounds run out, the last one's routing has lengthened nets that no round judged. The driver of each
# pin that the timer's slew check then finds over its limit is sized up one step, hold is repaired where it
# misses, and the nets are routed again, until no pin is over and hold is met. Pad pins that face the board are
# left as they are.
proc slow_drivers {} {
    with_output_to_variable report { report_check_types -max_slew -violators -digits 3 }
    set drivers [dict create]
    foreach line [split $report \n] {
        if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> name slew]} continue
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
        if {$pin eq ""} {
            if {[get_ports -quiet $name] eq ""} { puts "eco: the slew check names $name, which is no pin or port" }
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
            set cell [sta::sta_to_db_inst [get_property $driver instance]]
            if {![[$cell getMaster] isCore]} continue
            puts "eco: $name at $slew ns, driven by [$cell getName]"
            dict set drivers [$cell getName] $cell
        }
    }
    dict values $drivers
}
proc stronger_master {master} {
    if {![regexp {^(.*_)([0-9]+)$} [$master getName] -> stem drive]} { return NULL }
    foreach size {2 4 8 16} {
        set other [[ord::get_db] findMaster $stem$size]
        if {$size <= $drive || $other eq "NULL"} continue
        if {[llength [lmap pattern $::env(DONT_USE_CELLS) { expr {[string match $pattern $stem$size] ? 1 : [continue]} }]]} continue
        return $other
    }
    return NULL
}
set closing_buffers 0
if {$round > $::env(ECO_ROUNDS)} {
    for {set closing 1} {$closing <= $::env(ECO_CLOSING_ROUNDS)} {incr closing} {
        extract_wires $build/eco/rerouted.spef
        set drivers [slow_drivers]
        set hold [worst_slack_of min fast]
        puts "eco: closing round $closing, [llength $drivers] drivers to size up, hold slack [format %.3f $hold] ns"
        if {![llength $drivers] && $hold >= 0} break
        snapshot
        global_route -start_incremental
        foreach inst $drivers {
            set stronger [stronger_master [$inst getMaster]]
            if {$stronger ne "NULL"} {
                puts "eco: [$inst getName] from [[$inst getMaster] getName] to [$stronger getName]"
                $inst swapMaster $stronger
                continue
            }
            # A driver with no stronger cell, such as a flop, gets a buffer beside it for all its loads.
            foreach driver [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == output"] {
                set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction == input"]
                if {![llength $loads]} continue
                set location [lmap value [$inst getLocation] { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }]
                set name "closing_buffer_[incr ::closing_buffers]"
                insert_buffer -buffer_cell $::env(ECO_WIRE_BUFFER) -load_pins $loads -location $location -buffer_name $name \
                    -net_name "${name}_net"
                puts "eco: $name after [get_full_name $driver] for [llength $loads] loads"
            }
        }
        if {$hold < 0} {
            hold_host_outputs kept
            repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
            hold_host_outputs timed
        }
        incr electrical [reroute_changes]
    }
}
puts "eco: $electrical nets routed again after the electrical repair, $pin_buffers buffers at macro pins"


# Reports
set violations [router_violations $reports/drc.rpt]
extract_wires $build/eco/$top.spef
puts $summary "# after the ECO"
timing_summary $summary
puts $summary "delay_cells_removed [llength $trimmed]"
puts $summary "useful_skew_buffers $skewed"
puts $summary "macro_pin_buffers $pin_buffers"
puts $summary "nets_routed_again $rerouted + $electrical"
puts $summary "decap_cells_cleared $decaps_cleared"
puts $summary "router_violations $violations"
puts $summary "antenna_violations $antennas"
close $summary
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded > $reports/setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded > $reports/hold.rpt
puts [read [open $reports/summary.txt]]

run_hook eco_end
save_stage eco

# Metal-only ECO on release 1.2's final layout: every SRAM's A_BIST_EN follows the BIST enable register in
# memory BIST mode alone
source [file join [file dirname [info script]] .. flow setup.tcl]
set ::clock_tree_built 1
load_design final
set block [ord::get_db_block]
set eco_build $::env(ECO_BUILD)
set reports $eco_build/eco/reports
file mkdir $reports
set summary [open $reports/summary.txt w]

# Cell that drives an input pin, through buffers
proc driving_gate {iterm} {
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "eco: [$net getName] has no driver" }
        set inst [$driver getInst]
        if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} { return $inst }
        set net [[$inst findITerm A] getNet]
    }
}

# Shared enable gate
# Every macro's A_BIST_EN must come from one gate through buffers alone, or the change below would not reach all.
set gates [dict create]
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm A_BIST_EN]
    if {$pin eq "NULL"} continue
    set gate [driving_gate $pin]
    dict lappend gates [$gate getName] [$inst getName]
    incr macros
}
if {[dict size $gates] != 1} { error "eco: A_BIST_EN of $macros macros comes from [dict size $gates] gates: [dict keys $gates]" }
set gate [$block findInst [lindex [dict keys $gates] 0]]
puts "eco: A_BIST_EN of $macros macros comes from [$gate getName] ([[$gate getMaster] getName])"

# Its inputs: the enable register's leg stays, and the other leg moves to the BIST mode decode.
set register_leg {}
set moved_leg {}
foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match {u_core.u_tac.bist_en*} [[driving_gate $iterm] getName]]} {
        set register_leg $iterm
    } else {
        lappend moved_leg $iterm
    }
}
if {$register_leg eq "" || [llength $moved_leg] != 1} { error "eco: [$gate getName] is not the enable register and one other input" }
set moved_leg [lindex $moved_leg 0]
set old_net [$moved_leg getNet]

# BIST mode decode
# The net wanted is 1 for test_mode 10 and 0 for every other code, whatever scan_en is, by constant propagation
# from the test pins alone. Of such nets, the one that passes nearest the gate's pin is taken.
set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    lappend candidates [list $net [sta::db_to_sta_pin $driver]]
}
set test_ports [get_ports {test_mode[1] test_mode[0] scan_en}]
foreach code {000 001 010 011 100 101 110 111} {
    foreach port {test_mode[1] test_mode[0] scan_en} value [split $code {}] {
        set_case_analysis $value [get_ports $port]
    }
    set wanted [expr {[string range $code 0 1] eq "10" ? 1 : 0}]
    set candidates [lmap candidate $candidates {
        expr {[sta::pin_sim_logic_value [lindex $candidate 1]] eq $wanted ? $candidate : [continue]}
    }]
}
unset_case_analysis $test_ports
if {![llength $candidates]} { error "eco: no net decodes BIST mode" }
set gate_box [$moved_leg getBBox]
set gate_x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
set gate_y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]
set best {}
foreach candidate $candidates {
    set net [lindex $candidate 0]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $gate_x) + abs(([$box yMin] + [$box yMax]) / 2 - $gate_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
    }
}
lassign $best distance bist_net
puts "eco: [llength $candidates] nets decode BIST mode, [$bist_net getName] passes [expr {$distance / 1000.0}] um from the gate"

# The edit
# The decode keeps its wire and gains a branch to the pin. Only the net that loses the pin is routed anew,
# because a decode routed anew from scratch took another way across the core and moved two more nets.
set moved_pin [[$moved_leg getInst] getName]/[[$moved_leg getMTerm] getName]
puts "eco: $moved_pin moves from [$old_net getName] to [$bist_net getName]"
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
$moved_leg disconnect
$moved_leg connect $bist_net
if {[$old_net getWire] ne "NULL"} { odb::dbWire_destroy [$old_net getWire] }
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -verbose 1
set antennas [check_antennas -report_file $reports/antenna.rpt]
global_connect

puts $summary "gate [$gate getName]"
puts $summary "moved_pin $moved_pin"
puts $summary "from_net [$old_net getName]"
puts $summary "to_net [$bist_net getName]"
puts $summary "bist_mode_nets [llength $candidates]"
puts $summary "antenna_violations $antennas"
close $summary
puts [read [open $reports/summary.txt]]

set ::build $eco_build
save_stage eco

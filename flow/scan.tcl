# Scan insertion by odb: flop swap after the floorplan, chains stitched by location after global placement and
# ordered by clock leaf after the tree

# The core's gated scan enable, as the clock gates' test enables see it
proc scan_enable_net {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
        set net [[$inst findITerm SCE] getNet]
        if {$net ne "NULL"} { return $net }
    }
    error "scan: no clock gate shows the core's scan enable"
}

proc scan_pairs {} {
    set pairs {}
    foreach {plain scan} $::env(SCAN_FLOPS) { dict set pairs $plain $scan }
    return $pairs
}

# Same name, place and connections, on the scan twin of the cell
proc scan_swap {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set pairs [scan_pairs]
    set enable [scan_enable_net]
    set count 0
    foreach inst [$block getInsts] {
        set plain [[$inst getMaster] getName]
        if {![dict exists $pairs $plain]} continue
        set name [$inst getName]
        set keep_plain 0
        foreach pattern $::env(SCAN_PLAIN_FLOPS) {
            if {[string match $pattern $name]} { set keep_plain 1 }
        }
        if {$keep_plain} {
            puts "scan: $name stays off the chains"
            continue
        }
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $pairs $plain]] $name]
        foreach {pin net} $connections { [$twin findITerm $pin] connect $net }
        [$twin findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped, enable on [$enable getName]"
}

proc scan_flops_of {clock} {
    set pairs [scan_pairs]
    set scan_masters [dict values $pairs]
    set flops {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {[[$inst getMaster] getName] in $scan_masters} { lappend flops $inst }
    }
    return $flops
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Columns of the flops, taken upward and downward in turn, so that neighbours in a chain lie close
proc scan_order {flops} {
    if {![llength $flops]} { return {} }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {$::env(SCAN_COLUMN_WIDTH) * $dbu}]
    set keyed {}
    foreach inst $flops {
        lassign [scan_center $inst] x y
        set column [expr {$x / $width}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend keyed [list $column $key [$inst getName] $inst]
    }
    set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $item 3 }]

    # A synchronizer's second stage follows its first, so the first stage never drives another flop or a chain end.
    set by_name {}
    foreach inst $ordered { dict set by_name [$inst getName] $inst }
    set result {}
    set taken {}
    foreach inst $ordered {
        if {[dict exists $taken [$inst getName]]} continue
        set first [string map {sync_stage2 sync_stage1} [$inst getName]]
        if {$first ne [$inst getName] && [dict exists $by_name $first]} { set inst [dict get $by_name $first] }
        lappend result $inst
        dict set taken [$inst getName] 1
        set second [string map {sync_stage1 sync_stage2} [$inst getName]]
        if {$second ne [$inst getName] && [dict exists $by_name $second] && ![dict exists $taken $second]} {
            lappend result [dict get $by_name $second]
            dict set taken $second 1
        }
    }
    if {[string match *sync_stage1* [[lindex $result end] getName]]} { error "scan: a chain ends on a synchronizer's first stage" }
    return $result
}

proc scan_pad_net {port pin} {
    set block [ord::get_db_block]
    set pad [[$block findBTerm $port] getNet]
    foreach iterm [$pad getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { set inst [$iterm getInst] }
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} { $iterm connect [odb::dbNet_create $block "${port}_core"] }
    return $iterm
}

proc scan_new_net {name} {
    odb::dbNet_create [ord::get_db_block] [string map {[ _ ] _} $name]
}

# At the neighbour, or at the nearest point of the core for a pad
proc scan_place_beside {inst neighbour} {
    lassign [scan_center $neighbour] x y
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Chain 0 and 1: the clk flops, split into a west and an east half. Chain 2: the hst_clk flops, a lockup latch,
# then the ring_clk flops.
proc scan_stitch {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [scan_enable_net]

    set core_flops [lsort -integer -index 0 [lmap inst [scan_flops_of clk] { list [lindex [scan_center $inst] 0] $inst }]]
    set half [expr {[llength $core_flops] / 2}]
    set chains [list [scan_order [lmap item [lrange $core_flops 0 [expr {$half - 1}]] { lindex $item 1 }]] \
                     [scan_order [lmap item [lrange $core_flops $half end] { lindex $item 1 }]]]
    set host [scan_order [scan_flops_of hst_clk]]
    set ring [scan_order [scan_flops_of ring_clk]]

    set last_host [lindex $host end]
    set lockup [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP_CELL)] scan_lockup_2]
    set tie [odb::dbInst_create $block [$db findMaster [lindex $::env(TIEHI_CELL_AND_PORT) 0]] scan_lockup_2_tie]
    set tie_net [scan_new_net scan_lockup_2_reset_n]
    [$tie findITerm [lindex $::env(TIEHI_CELL_AND_PORT) 1]] connect $tie_net
    [$lockup findITerm RESET_B] connect $tie_net
    [$lockup findITerm GATE_N] connect [[$last_host findITerm CLK] getNet]
    scan_place_beside $lockup $last_host
    scan_place_beside $tie $last_host
    lappend chains [concat $host [list $lockup] $ring]

    set index 0
    foreach chain $chains {
        set from [scan_pad_net "scan_in\[$index\]" p2c]
        set net [$from getNet]
        set length 0
        foreach inst $chain {
            set input [expr {[[$inst getMaster] getName] eq $::env(SCAN_LOCKUP_CELL) ? "D" : "SCD"}]
            [$inst findITerm $input] connect $net
            set output [$inst findITerm Q]
            if {[$output getNet] eq "NULL"} { $output connect [scan_new_net "[$inst getName]_scan_q"] }
            set net [$output getNet]
            if {$input eq "SCD"} { incr length }
        }

        # The chain end reaches its pad through a mux that scan_en selects, so the functional value stays
        set to [scan_pad_net "scan_out\[$index\]" c2p]
        set functional [$to getNet]
        set mux [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] "scan_out_mux_$index"]
        [$mux findITerm A0] connect $functional
        [$mux findITerm A1] connect $net
        [$mux findITerm S] connect $enable
        $to disconnect
        set out [scan_new_net "scan_out_${index}_pad"]
        [$mux findITerm X] connect $out
        $to connect $out
        scan_place_beside $mux [$to getInst]
        puts "scan: chain $index has $length flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
        incr index
    }
}

# Chains by clock leaf, after the clock tree
# A shift hop between two leaves of a tree sees their skew, and at the fast corner many of those hops needed hold
# buffers. Each section of a chain is taken again leaf by leaf: the leaf nets in the column order of their drivers,
# and inside a leaf the nearest flop next. The flops at either end of a section keep their place, so the scan_in
# pads, the scan_out muxes and the lockup latch see the same neighbours as before.

# Cell that drives a scan input, back through buffers and delay cells, and the buffers passed on the way
proc scan_source {iterm} {
    set buffers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf_|dlygate|inv_)} [[$inst getMaster] getName]]} { return [list $inst $buffers] }
        lappend buffers $inst
        set net [[$inst findITerm A] getNet]
    }
    error "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
}

proc scan_input {inst} {
    $inst findITerm [expr {[[$inst getMaster] getName] eq $::env(SCAN_LOCKUP_CELL) ? "D" : "SCD"}]
}

# Chains as stitched, each from its scan_in pad
proc scan_chains {} {
    set block [ord::get_db_block]
    set next [dict create]
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] eq "NULL" && [[$inst getMaster] getName] ne $::env(SCAN_LOCKUP_CELL)} continue
        dict set next [lindex [scan_source [scan_input $inst]] 0] $inst
    }
    set chains {}
    for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
        set current [[scan_pad_net "scan_in\[$index\]" p2c] getInst]
        set chain {}
        while {[dict exists $next $current]} {
            set current [dict get $next $current]
            lappend chain $current
        }
        lappend chains $chain
    }
    return $chains
}

# Flops of a section in leaf order, from first to last. A synchronizer's two stages move as one unit.
proc scan_leaf_order {flops first last} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {$::env(SCAN_COLUMN_WIDTH) * $dbu}]

    set by_name {}
    foreach inst $flops { dict set by_name [$inst getName] $inst }
    set units {}
    foreach inst $flops {
        set name [$inst getName]
        set first_stage [string map {sync_stage2 sync_stage1} $name]
        if {$first_stage ne $name && [dict exists $by_name $first_stage]} continue
        set second_stage [string map {sync_stage1 sync_stage2} $name]
        if {$second_stage ne $name && [dict exists $by_name $second_stage]} {
            lappend units [list $inst [dict get $by_name $second_stage]]
        } else {
            lappend units [list $inst]
        }
    }

    set leaves [dict create]
    foreach unit $units {
        if {$first in $unit} { set first_unit $unit }
        if {$last in $unit} { set last_unit $unit }
        dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    }
    set first_leaf [[[lindex $first_unit 0] findITerm CLK] getNet]
    set last_leaf [[[lindex $last_unit 0] findITerm CLK] getNet]

    # Leaves between the two ends, in columns taken upward and downward in turn
    set keyed {}
    dict for {net members} $leaves {
        if {$net eq $first_leaf || $net eq $last_leaf} continue
        lassign [scan_center [[$net getFirstOutput] getInst]] x y
        set column [expr {$x / $width}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] [$net getName] $net]
    }
    set order [list $first_leaf]
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lappend order [lindex $item 3] }
    if {$last_leaf ne $first_leaf} { lappend order $last_leaf }

    # Nearest unit next inside each leaf
    set result {}
    lassign [scan_center $first] x y
    foreach net $order {
        set members [dict get $leaves $net]
        if {$net eq $first_leaf} {
            lappend result {*}$first_unit
            lassign [scan_center [lindex $first_unit end]] x y
            set members [lsearch -all -inline -not -exact $members $first_unit]
        }
        set closing [expr {$net eq $last_leaf && $last_unit ne $first_unit}]
        if {$closing} { set members [lsearch -all -inline -not -exact $members $last_unit] }
        while {[llength $members]} {
            set best 0
            set best_distance inf
            set position 0
            foreach unit $members {
                lassign [scan_center [lindex $unit 0]] ux uy
                set distance [expr {abs($ux - $x) + abs($uy - $y)}]
                if {$distance < $best_distance} { set best $position; set best_distance $distance }
                incr position
            }
            set unit [lindex $members $best]
            lappend result {*}$unit
            lassign [scan_center [lindex $unit end]] x y
            set members [lreplace $members $best $best]
        }
        if {$closing} { lappend result {*}$last_unit }
    }
    if {[llength $result] != [llength $flops]} { error "scan: leaf order took [llength $result] of [llength $flops] flops" }
    return $result
}

proc scan_restitch {} {
    set index 0
    set hops 0
    set across 0
    set removed 0
    set passed {}
    set chains [scan_chains]
    set stitched [llength [concat {*}$chains]]
    set expected [llength [lmap inst [[ord::get_db_block] getInsts] {
        expr {[$inst findITerm SCD] ne "NULL" || [[$inst getMaster] getName] eq $::env(SCAN_LOCKUP_CELL) ? $inst : [continue]}
    }]]
    if {$stitched != $expected} { error "scan: $stitched of $expected scan cells traced from the scan_in pads" }
    foreach chain $chains {
        # Sections between the ends and the lockup latch
        set lockup [lsearch -exact [lmap inst $chain { [$inst getMaster] getName }] $::env(SCAN_LOCKUP_CELL)]
        if {$lockup < 0} {
            set sections [list $chain]
        } else {
            set sections [list [lrange $chain 0 $lockup-1] [lrange $chain $lockup+1 end]]
        }
        set ordered {}
        foreach section $sections {
            if {[llength $ordered]} { lappend ordered [lindex $chain $lockup] }
            lappend ordered {*}[scan_leaf_order $section [lindex $section 0] [lindex $section end]]
        }

        # Every hop whose source changes is taken off its old path, then joined to the new one
        set previous [lindex [scan_source [scan_input [lindex $ordered 0]]] 0]
        foreach inst $ordered {
            set input [scan_input $inst]
            lassign [scan_source $input] source buffers
            if {$source ne $previous} {
                $input disconnect
                $input connect [[$previous findITerm Q] getNet]
                lappend passed {*}$buffers
            }
            if {[$inst findITerm SCD] ne "NULL" && [$previous findITerm CLK] ne "NULL"} {
                incr hops
                if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} { incr across }
            }
            set previous $inst
        }
        set length [llength [lmap inst $ordered { expr {[$inst findITerm SCD] eq "NULL" ? [continue] : $inst} }]]
        puts "scan: chain $index has $length flops, from [[lindex $ordered 0] getName] to [[lindex $ordered end] getName]"
        incr index
    }

    # Buffers and hold cells that served only the old order, with their nets
    set passed [lsort -unique $passed]
    set changed 1
    while {$changed} {
        set changed 0
        set kept {}
        foreach inst $passed {
            set net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
            }
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
                lappend kept $inst
                continue
            }
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set changed 1
        }
        set passed $kept
    }
    puts "scan: chains ordered by clock leaf, $across of $hops shift hops cross leaves, $removed cells of the old order removed"
}

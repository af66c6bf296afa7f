# Scan insertion by odb: flop swap after the floorplan, chains stitched by location after global placement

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

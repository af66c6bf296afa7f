# Placement: global placement, scan chains by location, repair, detailed placement, timing repair
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_design grid
set reports $build/place/reports
file mkdir $reports
run_hook place

# Locked cells at macro pins and pads
# Each cell goes to the free place nearest a point, in rows within 40 um of it (or 160 or 640 um where a macro
# covers the point), and is locked there before the placer starts. Taken spans are kept by row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::rows [lmap row [$block getRows] { list $row [$row getBBox] }]
set ::taken [dict create]
proc place_locked {inst x y {range 40}} {
    set width [[$inst getMaster] getWidth]
    set wanted [expr {$x - $width / 2}]
    set reach [expr {$range * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set best {}
    foreach item $::rows {
        lassign $item row box
        set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$distance > $reach || [$box xMax] < $wanted - $reach || [$box xMin] > $wanted + $reach} continue
        set pitch [$row getSpacing]
        set near [lmap span [expr {[dict exists $::taken $row] ? [dict get $::taken $row] : {}}] {
            expr {abs([lindex $span 0] - $wanted) < 2 * $reach ? $span : [continue]}
        }]
        set wanted_x [expr {min(max($wanted, [$box xMin]), [$box xMax] - $width)}]
        set tries [list [expr {$wanted_x - ($wanted_x - [$box xMin]) % $pitch}]]
        foreach span $near {
            set right [lindex $span 1]
            lappend tries [expr {$right + ($pitch - ($right - [$box xMin]) % $pitch) % $pitch}]
            set left [expr {[lindex $span 0] - $width}]
            lappend tries [expr {$left - ($left - [$box xMin]) % $pitch}]
        }
        foreach position $tries {
            if {$position < [$box xMin] || $position + $width > [$box xMax]} continue
            set free 1
            foreach span $near {
                if {$position < [lindex $span 1] && [lindex $span 0] < $position + $width} { set free 0; break }
            }
            if {!$free} continue
            set cost [expr {abs($position - $wanted) + $distance}]
            if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $row $position] }
        }
    }
    if {$best eq ""} {
        if {$range < 640} { return [place_locked $inst $x $y [expr {4 * $range}]] }
        error "place: no free row near [$inst getName]"
    }
    lassign $best cost row position
    dict lappend ::taken $row [list $position [expr {$position + $width}]]
    $inst setOrient [$row getOrient]
    $inst setLocation $position [lindex [$row getOrigin] 1]
    $inst setPlacementStatus LOCKED
    return $cost
}

# Read capture registers at the SRAM pins
# An SRAM's read data leave about 6.8 ns into the 8.33 ns cycle, so each wrapper's capture flop is set beside
# its own A_DOUT pin. The flops are found as the D pins on each A_DOUT net.
set farthest 0
set ::capture_flops {}
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ni [list $::env(COEFFICIENT_RAM) $::env(QMAP_RAM)]} continue
    set flops {}
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
                lappend flops [list [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] [$load getInst]]
            }
        }
    }
    if {[llength $flops] != 64} { error "place: [$macro getName] has [llength $flops] read capture flops, not 64" }
    foreach flop [lsort -integer -index 0 $flops] {
        lassign $flop x y inst
        set farthest [expr {max($farthest, [place_locked $inst $x $y])}]
        lappend ::capture_flops $inst
    }
}
puts [format "place: %d read capture flops beside their SRAM pins, the farthest %.1f um away" \
          [llength $::capture_flops] [expr {$farthest / double($dbu)}]]

# Host link registers at their pads
# The link leaves 3.5 ns inside the die, so the flop that a host-link pad reads or drives directly is set at
# the core edge in front of that pad.
set core [$block getCoreArea]
set farthest 0
set port_flops 0
foreach bterm [$block getBTerms] {
    if {![regexp $::env(HOST_LINK_PORTS) [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {![[$pad getMaster] isPad]} continue
        set inner [$pad findITerm [expr {[$bterm getIoType] eq "INPUT" ? "p2c" : "c2p"}]]
        set flop {}
        foreach other [[$inner getNet] getITerms] {
            set inst [$other getInst]
            if {$inst ne $pad && [string match sg13g2_*df* [[$inst getMaster] getName]] && [[$other getMTerm] getName] in {D Q}} { set flop $inst }
        }
        if {$flop eq ""} { error "place: no flop on the pad pin of [$bterm getName]" }
        set box [$pad getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
        set farthest [expr {max($farthest, [place_locked $flop $x $y])}]
        incr port_flops
    }
}
puts [format "place: %d host link registers at their pads, the farthest %.1f um from the core edge before its pad" \
          $port_flops [expr {$farthest / double($dbu)}]]

# Read mux in the east band
# The two twelve-way muxes behind the capture flops take 768 inputs from all three channels. Left to itself,
# the placer puts them at the centre of those inputs, between the columns, and the middle channel and the gap
# between the columns then overflow. Regions along the east edge of the array hold the muxes, their registers
# and their select registers, so that read data leave each channel east and turn in the east band, beside the
# quantizer and coder.
# In a single strip over all three channels the select was decoded at one end, and its decoded lines ran the
# whole 1700 um to the mux bits through chains of repair buffers. So the strip is cut by channel. The gates
# that read one channel alone, with the select decoding that only they use, go to a box at the east end of
# that channel. The select registers and the decoding that the channels share go to the middle channel's box,
# and the gates that merge the channels, with the read data registers, to the strip between the channels. The
# placer keeps other cells out of a region, so each box's width is set from its own cells' area.
set mux_registers [get_cells $::env(READ_MUX_REGISTERS)]
set mux_cells {}
foreach cell [get_fanin -to [get_pins -of_objects $mux_registers -filter "direction == input"] -only_cells] {
    if {[get_full_name $cell] eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst getPlacementStatus] eq "LOCKED" || [[$inst getMaster] isBlock] || [[$inst getMaster] isPad]} continue
    lappend mux_cells $inst
}

set east 0
set lower {}
set upper {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(COEFFICIENT_RAM)} continue
    set box [$inst getBBox]
    set east [expr {max($east, [$box xMax])}]
    if {[$inst getOrient] eq "MX"} { lappend lower [$box yMax] } else { lappend upper [$box yMin] }
}
set mux_channels {}
foreach bottom [lsort -integer -unique $lower] {
    lappend mux_channels [list $bottom [tcl::mathfunc::min {*}[lmap y $upper { expr {$y > $bottom ? $y : 1e12} }]]]
}
set middle [expr {[llength $mux_channels] / 2}]
proc channel_of {y} {
    set index 0
    foreach channel $::mux_channels {
        if {$y >= [lindex $channel 0] && $y <= [lindex $channel 1]} { return $index }
        incr index
    }
    return ""
}

# Channels that each gate reads, from the capture flops behind it
set capture_channel [dict create]
foreach inst $::capture_flops {
    lassign [$inst getLocation] x y
    dict set capture_channel [get_full_name [sta::db_inst_to_sta $inst]] [channel_of $y]
}
set reads [dict create]
foreach inst $mux_cells {
    if {[regexp {df|dl} [[$inst getMaster] getName]]} continue
    set channels {}
    set cell [sta::db_inst_to_sta $inst]
    foreach start [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only -only_cells] {
        set name [get_full_name $start]
        if {[dict exists $capture_channel $name]} { lappend channels [dict get $capture_channel $name] }
    }
    dict set reads [$inst getName] [lsort -unique $channels]
}

# Select decoding goes with the mux gates that it reaches first.
proc select_channels {inst} {
    set channels {}
    set seen [dict create]
    set pending [list $inst]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {![$load isInputSignal]} continue
                set next [$load getInst]
                set name [$next getName]
                if {[dict exists $seen $name] || ![dict exists $::reads $name]} continue
                dict set seen $name 1
                if {[llength [dict get $::reads $name]]} {
                    lappend channels {*}[dict get $::reads $name]
                } else {
                    lappend pending $next
                }
            }
        }
    }
    lsort -unique $channels
}
set select_registers [dict create]
foreach cell [get_cells $::env(READ_MUX_SELECT_REGISTERS)] {
    dict set select_registers [[sta::sta_to_db_inst $cell] getName] 1
}
set select_cone [dict create]
foreach cell [get_fanout -from [get_pins -of_objects [get_cells $::env(READ_MUX_SELECT_REGISTERS)] -filter "direction == output"] -only_cells] {
    if {[get_full_name $cell] eq ""} continue
    dict set select_cone [[sta::sta_to_db_inst $cell] getName] 1
}
set members [dict create]
set select_cells {}
set select_buffers {}
foreach inst $mux_cells {
    set name [$inst getName]
    if {![dict exists $reads $name]} {
        set place [expr {[dict exists $select_registers $name] ? $middle : "merge"}]
    } elseif {[llength [dict get $reads $name]]} {
        set channels [dict get $reads $name]
        set place [expr {[llength $channels] == 1 ? $channels : "merge"}]
    } else {
        set channels [select_channels $inst]
        set place [expr {[llength $channels] == 1 ? $channels : $middle}]
        if {[dict exists $select_cone $name]} {
            lappend select_cells $name
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} { lappend select_buffers $inst }
        }
    }
    dict lappend members $place $inst
}

set left [expr {$east + round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set gaps {}
for {set index 1} {$index < [llength $mux_channels]} {incr index} {
    lappend gaps [list [lindex $mux_channels $index-1 1] [lindex $mux_channels $index 0]]
}
set areas [dict create]
dict for {place insts} $members {
    set area 0.0
    foreach inst $insts {
        set area [expr {$area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
    }
    dict set areas $place $area
    dict set members $place [lmap inst $insts { $inst getName }]
}

# Synthesis buffered the decoded select lines before any cell had a place. Its buffers are taken out here, and
# the lines get trees at their mux bits once the mux is placed. The boxes keep the buffers' area for the trees.
# The select registers keep their own nets, which reach only the decoding.
set removed [llength $select_buffers]
if {$removed} { remove_buffers [lmap inst $select_buffers { sta::db_inst_to_sta $inst }] }
puts "place: $removed buffers of synthesis taken off the read mux select"

set ::mux_boxes {}
dict for {place names} $members {
    set area [dict get $areas $place]
    set spans [expr {$place eq "merge" ? $gaps : [list [lindex $mux_channels $place]]}]
    set height 0
    foreach span $spans { incr height [expr {[lindex $span 1] - [lindex $span 0]}] }
    set width [expr {round($area / $::env(READ_MUX_DENSITY) / $height)}]
    set region [odb::dbRegion_create $block read_mux_$place]
    foreach span $spans { odb::dbBox_create $region $left [lindex $span 0] [expr {$left + $width}] [lindex $span 1] }
    set group [odb::dbGroup_create $region read_mux_$place]
    set count 0
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        $group addInst $inst
        incr count
    }
    foreach span $spans { lappend ::mux_boxes [list $group $left [lindex $span 0] [expr {$left + $width}] [lindex $span 1]] }
    puts [format "place: read mux %s, %d cells in a box %.0f um wide" $place $count [expr {$width / double($dbu)}]]
}

# First placement, then the chains by location
set timing_driven [expr {$::env(GPL_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement {*}$timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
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

global_placement -incremental {*}$timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Write packing into its own channel
# The logic that drives one channel's macro inputs alone, back to registers or to logic that other channels
# share, belongs in that channel. The placer leaves part of it in the middle channel, at the centre of the
# shared write buses, and wires from there cross the macro rows around the macros. Each such cell outside its
# channel goes to the nearest point inside it before legalization.
set channel_bottoms {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(COEFFICIENT_RAM) && [$inst getOrient] eq "MX"} {
        lappend channel_bottoms [[$inst getBBox] yMax]
    }
}
set owners [dict create]
set channel_boxes {}
foreach bottom [lsort -integer -unique $channel_bottoms] {
    set inputs {}
    set west {}
    set east {}
    set ceiling {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(COEFFICIENT_RAM)} continue
        set box [$inst getBBox]
        if {[$inst getOrient] eq "R0" && [$box yMin] > $bottom && ($ceiling eq "" || [$box yMin] < $ceiling)} { set ceiling [$box yMin] }
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(COEFFICIENT_RAM)} continue
        set box [$inst getBBox]
        if {[$box yMax] != $bottom && [$box yMin] != $ceiling} continue
        lappend west [$box xMin]
        lappend east [$box xMax]
        foreach pin [get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "direction == input"] {
            if {![string match *CLK [get_property $pin lib_pin_name]]} { lappend inputs $pin }
        }
    }
    set index [llength $channel_boxes]
    lappend channel_boxes [list [tcl::mathfunc::min {*}$west] $bottom [tcl::mathfunc::max {*}$east] $ceiling]
    foreach cell [get_fanin -to $inputs -only_cells] {
        if {[get_full_name $cell] eq ""} continue
        dict lappend owners [get_full_name $cell] $index
    }
}
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set margin [expr {round(($halo_y + 4) * $dbu)}]
set pulled 0
dict for {name channels} $owners {
    if {[llength [lsort -unique $channels]] != 1} continue
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "PLACED" || [$master isBlock] || [$master isPad] || [regexp {df|dl|slgcp} [$master getName]]} continue
    lassign [lindex $channel_boxes [lindex $channels 0]] xl yl xh yh
    lassign [$inst getLocation] x y
    set inside_x [expr {min(max($x, $xl), $xh - [$master getWidth])}]
    set inside_y [expr {min(max($y, $yl + $margin), $yh - $margin - [$master getHeight])}]
    if {$inside_x != $x || $inside_y != $y} {
        $inst setLocation $inside_x $inside_y
        incr pulled
    }
}
puts "place: $pulled cells of the write packing pulled into their own channel"

# Spare cells
# Groups of the gates that a metal fix usually needs stand on a grid of SPARE_PITCH um over the rows that logic may
# use, and one more group goes beside any cell that is still farther than SPARE_REACH um from all of them. Their
# inputs are tied low, up to TIE_FANOUT on one tie cell, and their outputs are open. The gates are dont_touch. The
# flop is not, because the clock tree builder stops on a dont_touch flop; its clock pin is on a tie net, so the tree
# and the repairs pass it by. The chains were stitched above, so no spare joins them.
# A group spreads over a few rows, so its site keeps 20 um from the hard blockages. The soft one over the gap
# between the columns takes repair buffers, so it takes spares too.
proc open_segments {clearance width} {
    set block [ord::get_db_block]
    set cuts {}
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend cuts [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                          [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
    set segments {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans [list [list [$box xMin] [$box xMax]]]
        foreach cut $cuts {
            lassign $cut cut_xl cut_yl cut_xh cut_yh
            if {$cut_yl >= [$box yMax] || $cut_yh <= [$box yMin]} continue
            set left {}
            foreach span $spans {
                lassign $span low high
                if {$cut_xl > $low} { lappend left [list $low [expr {min($high, $cut_xl)}]] }
                if {$cut_xh < $high} { lappend left [list [expr {max($low, $cut_xh)}] $high] }
            }
            set spans $left
        }
        foreach span $spans {
            lassign $span low high
            if {$high - $low >= $width} { lappend segments [list $low $high [$box yMin] [$box yMax]] }
        }
    }
    return $segments
}
set segments [open_segments [expr {20 * $dbu}] [expr {10 * $dbu}]]
proc spare_site {x y} {
    set best {}
    foreach segment $::segments {
        lassign $segment xl xh yl yh
        set sx [expr {min(max($x, $xl), $xh)}]
        set sy [expr {min(max($y, $yl), $yh)}]
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $sx $sy] }
    }
    lrange $best 1 2
}
set reach [expr {$::env(SPARE_REACH) * $dbu}]
set ::spare_buckets [dict create]
set sites {}
proc add_spare_site {x y} {
    lappend ::sites [list $x $y]
    dict lappend ::spare_buckets [list [expr {int($x / $::reach)}] [expr {int($y / $::reach)}]] [list $x $y]
}
proc spare_distance {x y} {
    set nearest 1e12
    set column [expr {int($x / $::reach)}]
    set row [expr {int($y / $::reach)}]
    foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
            set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
            if {![dict exists $::spare_buckets $key]} continue
            foreach site [dict get $::spare_buckets $key] {
                set nearest [expr {min($nearest, hypot($x - [lindex $site 0], $y - [lindex $site 1]))}]
            }
        }
    }
    return $nearest
}

# The grid's points are spread evenly over the core at SPARE_PITCH or a little less, so that its last column and
# row stand as near the core's edges as its first. Stepped from one corner, a core a few um short of a whole
# number of pitches left a 189 um strip along two edges to the fill-in below.
set spare_columns [expr {int(ceil([$core dx] / double($::env(SPARE_PITCH) * $dbu)))}]
set spare_rows [expr {int(ceil([$core dy] / double($::env(SPARE_PITCH) * $dbu)))}]
set pitch_x [expr {[$core dx] / double($spare_columns)}]
set pitch_y [expr {[$core dy] / double($spare_rows)}]
for {set spare_column 0} {$spare_column < $spare_columns} {incr spare_column} {
    for {set spare_row 0} {$spare_row < $spare_rows} {incr spare_row} {
        set x [expr {round([$core xMin] + ($spare_column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($spare_row + 0.5) * $pitch_y)}]
        lassign [spare_site $x $y] sx sy
        if {abs($sx - $x) <= $pitch_x / 2 && abs($sy - $y) <= $pitch_y / 2} { add_spare_site $sx $sy }
    }
}
set on_grid [llength $sites]
# Points every 50 um along every fourth row stand for the cells, repair buffers included, that may come there.
set step [expr {50 * $dbu}]
set points {}
set index 0
foreach segment [open_segments 0 0] {
    lassign $segment xl xh yl yh
    if {[incr index] % 4} continue
    for {set x $xl} {$x < $xh + $step} {incr x $step} { lappend points [list [expr {min($x, $xh)}] [expr {($yl + $yh) / 2}]] }
}
foreach point [lsort -integer -index 1 [lsort -integer -index 0 $points]] {
    lassign $point x y
    if {[spare_distance $x $y] <= $reach} continue
    lassign [spare_site $x $y] sx sy
    if {hypot($sx - $x, $sy - $y) <= $reach} { add_spare_site $sx $sy }
}

set db [ord::get_db]
set tie_low [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set spare_area 0.0
set spare_cells 0
set spare_ties 0
set spare_groups 0
foreach site $sites {
    lassign $site x y
    set group [incr spare_groups]
    set inputs {}
    set gates {}
    foreach name $::env(SPARE_CELLS) {
        set master [$db findMaster $name]
        set inst [odb::dbInst_create $block $master "spare_${group}_[string map {sg13g2_ {}} $name]"]
        place_locked $inst $x $y
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}} { lappend inputs $iterm }
        }
        if {![regexp {df} $name]} { lappend gates $inst }
        set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
        incr spare_cells
    }
    for {set first 0} {$first < [llength $inputs]} {incr first $::env(TIE_FANOUT)} {
        set index [expr {$first / $::env(TIE_FANOUT)}]
        set tie [odb::dbInst_create $block [$db findMaster $tie_low] "spare_${group}_tie_$index"]
        set net [odb::dbNet_create $block "spare_${group}_low_$index"]
        [$tie findITerm $tie_port] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $::env(TIE_FANOUT) - 1}]] { $iterm connect $net }
        place_locked $tie $x $y
        set_dont_touch [get_nets [$net getName]]
        set spare_area [expr {$spare_area + [[$tie getMaster] getWidth] * double([[$tie getMaster] getHeight]) / ($dbu * $dbu)}]
        incr spare_ties
    }
    foreach inst $gates { set_dont_touch [get_cells [$inst getName]] }
}
puts [format "place: %d spare groups (%d on the grid), %d cells and %d tie cells, %.0f um2" \
          $spare_groups $on_grid $spare_cells $spare_ties $spare_area]

# Trees for the scan enable and the core reset
# Each of these nets reaches thousands of flops, and repair alone buffers them as long chains (30 cells deep on
# the reset's recovery path). Here the loads are split in halves across their wider spread until each group
# holds at most HIGH_FANOUT_GROUP pins, and each group gets a buffer at its centre, level by level towards the
# driver, so that every net of the tree stays within the cells' fanout limit. The lower levels are kept from
# the repairs, which otherwise string them into chains for the few loads in other clock domains. Constant nets
# are left to the tie cells.
proc split_loads {loads} {
    if {[llength $loads] <= $::env(HIGH_FANOUT_GROUP)} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $loads]
    set groups [expr {([llength $loads] + $::env(HIGH_FANOUT_GROUP) - 1) / $::env(HIGH_FANOUT_GROUP)}]
    set half [expr {($groups / 2) * [llength $loads] / $groups}]
    concat [split_loads [lrange $sorted 0 $half-1]] [split_loads [lrange $sorted $half end]]
}
proc build_tree {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set box [$iterm getBBox]
        lappend loads [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
                           [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set cells [lassign $::env(HIGH_FANOUT_CELLS) cell]
    set count 0
    set levels 0
    set kept {}
    while {[llength $loads] > $::env(HIGH_FANOUT_GROUP)} {
        set next {}
        foreach group [split_loads $loads] {
            set x 0.0
            set y 0.0
            foreach load $group {
                set x [expr {$x + [lindex $load 1] / double([llength $group])}]
                set y [expr {$y + [lindex $load 2] / double([llength $group])}]
            }
            set x [expr {round($x)}]
            set y [expr {round($y)}]
            set name "fanout_tree_[incr ::tree_buffers]"
            set location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
            set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap load $group { lindex $load 0 }] -location $location \
                            -buffer_name $name -net_name "${name}_net"]
            lappend next [list [get_pins [get_full_name $buffer]/A] $x $y]
            if {$levels < $::env(HIGH_FANOUT_KEPT_LEVELS)} { lappend kept $buffer }
            incr count
        }
        set loads $next
        incr levels
        if {[llength $cells]} { set cells [lassign $cells cell] }
    }
    foreach buffer $kept {
        set_dont_touch $buffer
        set_dont_touch [get_nets -of_objects [get_pins [get_full_name $buffer]/X]]
    }
    return [list $count $levels]
}
set ::tree_buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] < $::env(HIGH_FANOUT_LOADS)} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] in [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]} continue
    set clocked 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "CLK"} { set clocked 1; break }
    }
    if {$clocked} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    lassign [build_tree $net] count levels
    puts [format "place: %s, %d loads, a tree of %d buffers in %d levels" [$net getName] $loads $count $levels]
}

# Trees of the read mux select
# Each decoded select line reaches the 64 bits of its mux. Every select net with more loads than HIGH_FANOUT_GROUP
# gets a tree as above, and each of its buffers joins the read mux box in which it stands.
set trees_before [dict create]
foreach inst [$block getInsts] {
    if {[string match fanout_tree_* [$inst getName]]} { dict set trees_before [$inst getName] 1 }
}
set select_nets 0
foreach name [concat [dict keys $select_registers] $select_cells] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[llength [[$iterm getNet] getITerms]] - 1 <= $::env(HIGH_FANOUT_GROUP)} continue
        build_tree [$iterm getNet]
        incr select_nets
    }
}
set select_tree_buffers 0
foreach buffer [$block getInsts] {
    if {![string match fanout_tree_* [$buffer getName]] || [dict exists $trees_before [$buffer getName]]} continue
    lassign [$buffer getLocation] x y
    foreach box $::mux_boxes {
        lassign $box group xl yl xh yh
        if {$x >= $xl && $x < $xh && $y >= $yl && $y < $yh} { $group addInst $buffer; break }
    }
    incr select_tree_buffers
}
puts "place: trees on $select_nets nets of the read mux select, $select_tree_buffers buffers"

# Electrical repair
estimate_parasitics -placement
repair_design

# Shared tie cells at the macro pins
# Repair gives every tied macro pin a tie cell of its own, about 1,690 on the bit masks and delay pins of the
# thirteen SRAMs. Here the pins of one macro that are tied alike are taken along its edge in groups of up to
# TIE_FANOUT within TIE_SPAN um, and each group gets one tie cell in the row in front of its middle. The shared
# nets are dont_touch, so that later repairs do not part them again.
proc tie_cell_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $::tie_masters} { incr count }
    }
    return $count
}
set tie_ports [dict create {*}$::env(TIEHI_CELL_AND_PORT) {*}$::env(TIELO_CELL_AND_PORT)]
set tie_masters [dict keys $tie_ports]
set ties_before [tie_cell_count]
set span [expr {round($::env(TIE_SPAN) * $dbu)}]
set macro_ties 0
foreach macro [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }] {
    set tied [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ni $tie_masters} continue
        set box [$iterm getBBox]
        dict lappend tied [[[$driver getInst] getMaster] getName] \
            [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
    dict for {master pins} $tied {
        set groups {}
        set group {}
        foreach pin [lsort -integer -index 0 $pins] {
            if {[llength $group] == $::env(TIE_FANOUT) || ([llength $group] && [lindex $pin 0] - [lindex $group 0 0] > $span)} {
                lappend groups $group
                set group {}
            }
            lappend group $pin
        }
        lappend groups $group
        foreach group $groups {
            set name "macro_tie_[incr macro_ties]"
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$tie findITerm [dict get $tie_ports $master]] connect $net
            set x 0.0
            set y 0.0
            foreach pin $group {
                lassign $pin px py iterm
                set x [expr {$x + $px / double([llength $group])}]
                set y [expr {$y + $py / double([llength $group])}]
                set old [$iterm getNet]
                $iterm disconnect
                $iterm connect $net
                set loads [lmap other [$old getITerms] { expr {[$other isInputSignal] ? $other : [continue]} }]
                if {![llength $loads] && ![llength [$old getBTerms]]} {
                    set driver [$old getFirstOutput]
                    if {$driver ne "NULL"} { odb::dbInst_destroy [$driver getInst] }
                    odb::dbNet_destroy $old
                }
            }
            place_locked $tie [expr {round($x)}] [expr {round($y)}]
            set_dont_touch [get_nets [$net getName]]
        }
    }
}
puts "place: $ties_before tie cells after repair, [tie_cell_count] with $macro_ties shared at the macro pins"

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
set capture_pins [concat {*}[lmap inst $::capture_flops { get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "name == D" }]]
set paths [find_timing_paths -path_delay max -corner slow -to $capture_pins -group_path_count 1 -sort_by_slack]
puts $summary "setup_wns_slow sram_read [get_property [lindex $paths 0] slack]"
puts $summary "setup_wns_slow all [worst_slack -max -corner slow]"
puts $summary "hold_wns_fast all [worst_slack -min -corner fast]"
puts $summary "setup_tns_slow [total_negative_slack -max -corner slow]"
puts $summary "hold_tns_fast [total_negative_slack -min -corner fast]"

# Hold cells in front of the SRAM inputs, tie cells, spares, and cell density in the SRAM channels
report_hold_cells $before $summary
puts $summary "tie_cells [tie_cell_count] ($spare_ties of them at spares, $ties_before before sharing at the macro pins)"
puts $summary "spare_groups $spare_groups"
puts $summary "spare_cells $spare_cells"
puts $summary [format "spare_area_um2 %.0f" $spare_area]
set farthest 0.0
set beyond 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock] || [string match spare_* [$inst getName]]} continue
    lassign [scan_center $inst] x y
    set distance [spare_distance $x $y]
    if {$distance > $reach} {
        set distance [tcl::mathfunc::min {*}[lmap site $sites { expr {hypot($x - [lindex $site 0], $y - [lindex $site 1])} }]]
        incr beyond
    }
    set farthest [expr {max($farthest, $distance)}]
}
puts $summary [format "spare_reach_um %.1f, %d cells beyond %s um" [expr {$farthest / $dbu}] $beyond $::env(SPARE_REACH)]
set listing [open $reports/spares.txt w]
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts $listing [format "%-24s %-16s %9.2f %9.2f" [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $listing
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

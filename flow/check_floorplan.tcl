# Floorplan and scan targets on the placed chip: openroad -no_init -exit flow/check_floorplan.tcl
source [file join [file dirname [info script]] settings.tcl]
set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)
set build $::env(FLOW_BUILD)
set def [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build/place/$top.def"}]
set failures 0
set listed 0

# Misses listed in signoff/pending under floorplan_NAME are printed as open and do not fail the check.
set pending {}
set pending_file [file join [file dirname [info script]] .. signoff pending]
if {[file exists $pending_file]} {
    foreach line [split [read [open $pending_file]] \n] {
        if {[regexp {^floorplan_(\S+)\s} $line -> name]} { lappend pending $name }
    }
}

proc verdict {name ok detail} {
    set open [expr {!$ok && $name in $::pending}]
    puts [format "%-5s %-24s %s" [expr {$ok ? "pass" : ($open ? "OPEN" : "FAIL")}] $name $detail]
    if {$open} { incr ::listed } elseif {!$ok} { incr ::failures }
    if {$ok && $name in $::pending} {
        puts "FAIL  $name passes but is listed in signoff/pending: remove the row"
        incr ::failures
    }
}

# Pinout, each side in floorplan order: south and north from west to east, west and east from south to north
proc bus {name low high} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}
set pinout [dict create \
    w [concat IOVSS [bus hst_data 0 7] VSS VDD [bus hst_data 8 11] hst_clk hst_valid hst_sos [bus hst_data 12 16] IOVDD] \
    n [concat [bus hst_data 17 19] VSS VDD [bus hst_data 20 23] hst_rst_n hst_credit IOVSS VDD VSS IOVDD] \
    e [concat IOVSS [bus code_data 0 3] code_inv VSS VDD code_clk code_valid code_eos code_credit [bus code_data 4 7] IOVDD] \
    s [concat ring_rst_n ring_clk ring_ld ring_si ring_so VSS VDD {test_mode[0]} {test_mode[1]} scan_en IOVSS clk IOVDD \
           rst_n {scan_in[0]} {scan_in[1]} VDD VSS {scan_in[2]} {scan_out[0]} {scan_out[1]} {scan_out[2]}]]
set supply_masters {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
set output_masters {ring_so sg13g2_IOPadOut4mA}

# Synthesized cell and macro area, for the starting utilization
set sizes {}
foreach lef [concat [list $platform/lef/sg13g2_stdcell.lef] [lmap macro $::env(MACROS) { string cat $platform/lef/$macro.lef }]] {
    foreach line [split [read [open $lef]] \n] {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} continue
        if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set sizes $name [expr {$width * $height}]
        }
    }
}
set start_area 0.0
foreach {- master} [regexp -all -inline -line {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(} [read [open $build/synth/$top.v]]] {
    if {[dict exists $sizes $master]} { set start_area [expr {$start_area + [dict get $sizes $master]}] }
}

# Placed design
source [file join [file dirname [info script]] lefs.tcl]
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $::env(MACROS) { read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib }
read_def $def
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} { expr {$value / double($::dbu)} }

# Outline and utilization at the start
# The outline is frozen, so fixes after the freeze may raise the starting utilization by up to two points.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $start_area / $core_area}]
verdict outline [expr {abs([um [$die dx]] - $::env(DIE_SIZE)) < 0.001 && abs([um [$die dy]] - $::env(DIE_SIZE)) < 0.001}] \
    [format "die %.3f x %.3f um, frozen at %s um" [um [$die dx]] [um [$die dy]] $::env(DIE_SIZE)]
verdict utilization [expr {$utilization >= $::env(CORE_UTILIZATION) - 1.0 && $utilization <= $::env(CORE_UTILIZATION) + 2.0}] \
    [format "%.1f%% of the frozen core at the start (%.0f um2 of cells and macros), target %s%%" $utilization $start_area $::env(CORE_UTILIZATION)]
set ratio [expr {double([$core dx]) / [$core dy]}]
verdict square_core [expr {abs($ratio - 1.0) < 0.01}] [format "core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]

# Pads: side, order and cell against the pinout
set found {w {} n {} e {} s {}}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_IOPad* $master]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list w [expr {$x - [$die xMin]}] e [expr {[$die xMax] - $x}] s [expr {$y - [$die yMin]}] n [expr {[$die yMax] - $y}]]
    set side [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
    if {[dict exists $supply_masters $master]} {
        set what [dict get $supply_masters $master]
    } else {
        set what "?"
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "pad" && [$iterm getNet] ne "NULL"} {
                foreach bterm [[$iterm getNet] getBTerms] { set what [$bterm getName] }
            }
        }
        set expected [expr {[dict exists $output_masters $what] ? [dict get $output_masters $what] : ""}]
        set direction [[$block findBTerm $what] getIoType]
        if {$expected eq ""} { set expected [expr {$direction eq "OUTPUT" ? "sg13g2_IOPadOut16mA" : "sg13g2_IOPadIn"}] }
        if {$master ne $expected} { verdict pad_cell 0 "$what is a $master, the pinout needs $expected" }
    }
    set along [expr {$side in {s n} ? $x : $y}]
    dict lappend found $side [list $along $what]
}
foreach side {w n e s} {
    set placed [lmap pad [lsort -integer -index 0 [dict get $found $side]] { lindex $pad 1 }]
    set expected [dict get $pinout $side]
    set wrong [lmap a $placed b $expected { if {$a eq $b} continue; string cat "$a for $b" }]
    verdict pads_$side [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? "[llength $wrong] out of place: [lrange $wrong 0 3]" : "[llength $placed] pads in the pinout's order"}]
}

# Macros: orientation, grid, inside the core, no overlaps, columns by bank and pairs facing a channel
set grid [expr {round($::env(MANUFACTURING_GRID) * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getOrient] ni {R0 MX}} { lappend bad "$name is [$inst getOrient]" }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend bad "$name is off the grid" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad "$name leaves the core"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend bad "$name is [$inst getPlacementStatus]" }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            lappend bad "$name overlaps [$other getName]"
        }
    }
}
verdict macros [expr {![llength $bad]}] [expr {[llength $bad] ? [lrange $bad 0 3] : "[llength $macros] macros in R0 or MX, on the grid, in the core, apart"}]

set bad {}
set rams {}
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $::env(COEFFICIENT_RAM)} continue
    if {![regexp {u_bank\\?\[?([01])\\?\]?.*u_ram\\?\[?([0-5])\\?\]?} [$inst getName] -> bank ram]} {
        lappend bad "[$inst getName] has no bank and RAM number"
        continue
    }
    dict set rams $bank $ram $inst
}
foreach ram {0 1 2 3 4 5} {
    set west [[dict get $rams 0 $ram] getBBox]
    set east [[dict get $rams 1 $ram] getBBox]
    if {[$west xMax] > [$east xMin] || [$west yMin] != [$east yMin]} { lappend bad "RAM $ram of bank 0 is not west of bank 1's in line" }
    if {$ram % 2 == 0} {
        foreach bank {0 1} {
            set lower [dict get $rams $bank $ram]
            set upper [dict get $rams $bank [expr {$ram + 1}]]
            if {[$lower getOrient] ne "MX" || [$upper getOrient] ne "R0" || [[$upper getBBox] yMin] <= [[$lower getBBox] yMax]} {
                lappend bad "bank $bank RAMs $ram and [expr {$ram + 1}] do not face one channel"
            }
        }
    }
}
verdict sram_array [expr {![llength $bad]}] [expr {[llength $bad] ? [lrange $bad 0 3] : "two columns of six, three pairs facing their channels"}]

# Keep-outs: no row within a halo of a macro, and a blockage over the gap between the columns
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set bad {}
foreach inst $macros {
    set box [$inst getBBox]
    set xl [expr {[$box xMin] - round($halo_x * $dbu)}]
    set xh [expr {[$box xMax] + round($halo_x * $dbu)}]
    set yl [expr {[$box yMin] - round($halo_y * $dbu)}]
    set yh [expr {[$box yMax] + round($halo_y * $dbu)}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $xh && $xl < [$r xMax] && [$r yMin] < $yh && $yl < [$r yMax]} {
            lappend bad "a row lies within the halo of [$inst getName]"
            break
        }
    }
}
foreach ram {0 1 2 3 4 5} {
    set west [[dict get $rams 0 $ram] getBBox]
    set east [[dict get $rams 1 $ram] getBBox]
    set x [expr {([$west xMax] + [$east xMin]) / 2}]
    set y [expr {([$west yMin] + [$west yMax]) / 2}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set b [$blockage getBBox]
        if {$x >= [$b xMin] && $x <= [$b xMax] && $y >= [$b yMin] && $y <= [$b yMax]} { set covered 1 }
    }
    if {!$covered} { lappend bad "no blockage between the columns at RAM $ram" }
}
verdict keep_outs [expr {![llength $bad]}] [expr {[llength $bad] ? [lrange $bad 0 3] : "halos of $halo_x by $halo_y um, column gap blocked"}]

# Supplies: every supply pin on its net
set bad {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend bad "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supplies [expr {![llength $bad]}] [expr {[llength $bad] ? "[llength $bad] unconnected, such as [lrange $bad 0 2]" : "every supply pin connected"}]

# Routing layers: signal routing within Metal1 to TopMetal2, with tracks on each
set tech [[ord::get_db] getTech]
set bad {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {[$block findTrackGrid [$tech findLayer $layer]] eq "NULL"} { lappend bad "no tracks on $layer" }
}
set low [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set high [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
if {$low < [[$tech findLayer Metal1] getRoutingLevel] || $::env(MAX_ROUTING_LAYER) ne "TopMetal2"} {
    lappend bad "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
verdict routing_layers [expr {![llength $bad]}] [expr {[llength $bad] ? $bad : "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), tracks on Metal1 to TopMetal2"}]

# Placement is legal
set failed [catch {check_placement -verbose} message]
verdict placement [expr {!$failed}] [expr {$failed ? $message : "check_placement finds nothing"}]

# Scan chains: trace each from its scan_in pad to its scan_out pad
set domains {}
foreach clock {clk hst_clk ring_clk} {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        dict set domains [[sta::sta_to_db_inst $cell] getName] $clock
    }
}
proc clock_of {inst} {
    expr {[dict exists $::domains [$inst getName]] ? [dict get $::domains [$inst getName]] : "none"}
}
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOPS)]]
set flops 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $scan_masters} { incr flops }
}
# The loads of a net that see its value upright, through the buffers, inverters and delay cells of repair
proc loads_through_buffers {net {inverted 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
            set flip [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend found {*}[loads_through_buffers [$out getNet] $flip] }
            }
        } elseif {!$inverted} {
            lappend found $iterm
        }
    }
    return $found
}

set lengths {}
set stitched 0
for {set index 0} {$index < 3} {incr index} {
    set problems {}
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isPad]} { set net [[[$iterm getInst] findITerm p2c] getNet] }
    }
    set clocks {}
    set length 0
    set last ""
    set lockups 0
    set ends 0
    while {$net ne "NULL" && $length <= $flops} {
        set next ""
        foreach iterm [loads_through_buffers $net] {
            set pin [[$iterm getMTerm] getName]
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {($pin eq "SCD" && $master in $scan_masters) || ($pin eq "D" && $master eq $::env(SCAN_LOCKUP_CELL))} { set next $inst }
            if {$pin eq "A1" && [string match sg13g2_mux2_* $master]} {
                foreach load [loads_through_buffers [[$inst findITerm X] getNet]] {
                    set pad [$load getInst]
                    if {![[$pad getMaster] isPad]} continue
                    foreach bterm [[[$pad findITerm pad] getNet] getBTerms] {
                        if {[$bterm getName] eq "scan_out\[$index\]"} { set ends 1 }
                    }
                }
            }
        }
        if {$next eq ""} {
            if {[info exists ::env(CHECK_DEBUG)]} { puts "stops at [$net getName]: [lmap i [$net getITerms] { string cat [[$i getInst] getName] / [[$i getMTerm] getName] }]" }
            break
        }
        if {[[$next getMaster] getName] eq $::env(SCAN_LOCKUP_CELL)} {
            incr lockups
        } else {
            incr length
            set clock [clock_of $next]
            if {[lindex $clocks end] ne $clock} { lappend clocks $clock }
            set last $next
        }
        set net [[$next findITerm Q] getNet]
    }
    if {!$ends} { lappend problems "does not reach scan_out\[$index\]" }
    if {$last ne "" && [string match *sync_stage1* [$last getName]]} { lappend problems "ends on a synchronizer's first stage" }
    set wanted [expr {$index < 2 ? {clk} : {hst_clk ring_clk}}]
    if {$clocks ne $wanted} { lappend problems "runs through $clocks, not $wanted" }
    if {$lockups != ($index < 2 ? 0 : 1)} { lappend problems "has $lockups lockup latches" }
    lappend lengths $length
    incr stitched $length
    verdict scan_chain_$index [expr {![llength $problems]}] \
        [expr {[llength $problems] ? "$length flops, [join $problems {, }]" : "$length flops, clocks $clocks"}]
}
# Scan enable: every scan flop's enable on a buffer tree within the fanout limit of 8
set largest 0
set open 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set net [[$inst findITerm SCE] getNet]
    if {$net eq "NULL"} { incr open; continue }
    set largest [expr {max($largest, [llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]])}]
}
verdict scan_enable_tree [expr {!$open && $largest <= 8}] "$open enables open, largest fanout $largest"

set balance [expr {abs([lindex $lengths 0] - [lindex $lengths 1])}]
verdict scan_balance [expr {$balance <= 1}] "chains 0 and 1 differ by $balance flops"
verdict scan_coverage [expr {$stitched == $flops}] "$stitched of $flops scan flops on a chain"

# Spare groups within reach of every logic cell, as the placement summary counts them
set summary [read [open $build/place/reports/summary.txt]]
if {![regexp -line {^spare_reach_um ([0-9.]+), ([0-9]+) cells beyond} $summary -> farthest beyond]} {
    error "check_floorplan: no spare reach in the placement summary"
}
verdict spare_reach [expr {$beyond == 0}] "farthest logic cell $farthest um from a spare group, $beyond beyond $::env(SPARE_REACH) um"

# Supply feed points of the sign-off configuration, where the grid stage put the supply pads' ring joints
set written [read [open $build/grid/power_sources.toml]]
set configured [read [open [file join [file dirname [info script]] .. signoff $top.toml]]]
set bad {}
foreach net {VDD VSS} {
    if {![regexp -line "^sources.$net = (.*)\$" $written -> expected]} { error "check_floorplan: no $net sources from the grid stage" }
    if {![regexp -line "^sources.$net = (.*)\$" $configured -> given]} { error "check_floorplan: no $net sources in the sign-off configuration" }
    if {$given ne $expected} { lappend bad $net }
}
verdict power_sources [expr {![llength $bad]}] \
    [expr {[llength $bad] ? "the sign-off configuration's $bad sources differ from the grid stage's" : "the sign-off configuration feeds VDD and VSS at the grid's pad joints"}]

foreach name $pending {
    puts "note  floorplan_$name is listed in signoff/pending"
}
puts "$failures failed, $listed open and listed in signoff/pending"
if {$failures} { exit 1 }

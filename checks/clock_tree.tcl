# Clock insertion delay and skew of each tree, at the corner that CLOCK_CORNER names

set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "slow"}]
set def $::env(CLOCK_DEF)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set port_window 0.300
set failures {}

# Views of one corner
dict set libraries slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    {*}[lmap macro $macros { string cat $platform/lib/${macro}_slow_1p08V_125C.lib }]]
dict set libraries fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
    {*}[lmap macro $macros { string cat $platform/lib/${macro}_fast_1p32V_m55C.lib }]]
if {![dict exists $libraries $corner]} { error "clock_tree: no corner $corner" }

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros { read_lef $platform/lef/$macro.lef }
foreach library [dict get $libraries $corner] { read_liberty $library }
read_def $def

# Functional constraints with propagated clocks. The tree's own delays are wanted here, so the OCV derates,
# which sign-off timing adds on top, are taken off again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
unset_timing_derate

# Parasitics: a SPEF where one is given (CLOCK_SPEF_SLOW, CLOCK_SPEF_FAST or CLOCK_SPEF), else extracted from
# the routed wires, else estimated from placement
set spef ""
foreach name [list CLOCK_SPEF_[string toupper $corner] CLOCK_SPEF] {
    if {$spef eq "" && [info exists ::env($name)] && $::env($name) ne ""} { set spef $::env($name) }
}
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
if {$spef ne ""} {
    if {![file exists $spef]} { error "clock_tree: $spef is missing" }
    read_spef $spef
    set parasitics "from [file tail $spef]"
} elseif {$routed} {
    # The database holds no via resistance, which the extraction would then leave out, so each cut layer gets the
    # technology LEF's.
    regsub -all -line {#.*$} [read [open $platform/lef/sg13g2_tech.lef]] {} lef
    foreach {- layer body} [regexp -all -inline -line {^LAYER (\S+)\n((?:(?!^END ).*\n)*)} $lef] {
        if {[regexp {TYPE\s+CUT} $body] && [regexp {RESISTANCE\s+([0-9.]+)\s*;} $body -> ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules

    # The timer sees the extracted network only once it is read back from a SPEF.
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_tree_[pid].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted from the routed wires"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    expr {$value eq "" ? "" : double($value)}
}

puts ""
puts "Clock trees of [file tail $def] at the $corner corner, parasitics $parasitics, without OCV derates"
puts ""
puts [format "%-10s %7s %9s %9s %9s %9s %7s %17s" clock sinks "first ns" "mean ns" "last ns" "skew ns" macros "macro pins ns"]

# Registers and SRAM clock pins of each source clock
foreach clock {clk hst_clk ring_clk} {
    set registers {}
    set macro_pins {}
    set unclocked 0
    foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set value [arrival $pin]
        if {$value eq ""} { incr unclocked; continue }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {[[$inst getMaster] isBlock]} { lappend macro_pins $value } else { lappend registers $value }
    }
    if {![llength $registers]} {
        lappend failures "$clock reaches no register"
        continue
    }
    if {$unclocked} { lappend failures "$clock: $unclocked clock pins without an arrival" }
    set first [tcl::mathfunc::min {*}$registers]
    set last [tcl::mathfunc::max {*}$registers]
    set macro_range [expr {[llength $macro_pins] ? [format "%.3f to %.3f" [tcl::mathfunc::min {*}$macro_pins] \
                                                     [tcl::mathfunc::max {*}$macro_pins]] : "none"}]
    puts [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f %7d %17s" $clock [llength $registers] $first [mean $registers] $last \
              [expr {$last - $first}] [llength $macro_pins] $macro_range]
}

# The forwarded clock leaves through its pad, and the SoC is its only sink
set forwarded ""
foreach iterm [[[[ord::get_db_block] findBTerm code_clk] getNet] getITerms] {
    set pad [$iterm getInst]
    if {[[$pad getMaster] isPad]} { set forwarded [arrival [sta::find_pin "[$pad getName]/[[$iterm getMTerm] getName]"]] }
}
if {$forwarded eq ""} {
    lappend failures "no arrival of hst_clk at the code_clk port"
} else {
    puts [format "%-10s %7s %9.3f %9.3f %9.3f %9s %7s %17s" code_clk port $forwarded $forwarded $forwarded - - -]
}

# Host link port registers: the flops that the host inputs reach from their pads, and those that drive the output
# pads, through buffers and delay cells
proc port_flops {net direction {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {$direction eq "in" && ![$iterm isInputSignal] || $direction eq "out" && ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isPad] || [[$inst getMaster] isBlock]} continue
        if {[regexp {^sg13g2_s?dfr} $master]} {
            lappend found $inst
        } elseif {$depth < 40 && [regexp {^sg13g2_(buf_|dlygate|inv_)} $master]} {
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

set host_ports {hst_data hst_valid hst_sos code_credit hst_credit code_data code_inv code_valid code_eos}
set registers {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regsub {\[[0-9]+\]$} $name {}] ni $host_ports} continue
    set flops {}
    foreach iterm [[$bterm getNet] getITerms] {
        set pad [$iterm getInst]
        if {![[$pad getMaster] isPad]} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set inner [$pad findITerm [expr {$input ? "p2c" : "c2p"}]]
        set flops [port_flops [$inner getNet] [expr {$input ? "in" : "out"}]]
    }
    if {![llength $flops]} { lappend failures "port $name reaches no register" }
    foreach inst $flops { dict set registers [$inst getName] $inst }
}
set arrivals {}
dict for {name inst} $registers {
    set value [arrival [sta::find_pin "$name/CLK"]]
    if {$value eq ""} {
        lappend failures "host link register $name has no clock arrival"
    } else {
        lappend arrivals [list $value $name]
    }
}
puts ""
if {[llength $arrivals]} {
    set center [mean [lmap item $arrivals { lindex $item 0 }]]
    set farthest [lindex [lsort -real -decreasing -index 0 [lmap item $arrivals {
        list [expr {abs([lindex $item 0] - $center)}] [lindex $item 1] }]] 0]
    lassign $farthest distance name
    set verdict [expr {$distance <= $port_window ? "pass" : "FAIL"}]
    puts [format "%-4s host link port registers: %d, mean arrival %.3f ns, farthest %.3f ns from it (%s), limit %.3f ns" \
              $verdict [llength $arrivals] $center $distance $name $port_window]
    puts [format "     code_clk leaves its port %.3f ns after the mean arrival at those registers" \
              [expr {$forwarded eq "" ? 0 : $forwarded - $center}]]
    if {$distance > $port_window} { lappend failures "host link register $name lies [format %.3f $distance] ns from the mean" }
} else {
    lappend failures "no host link port register found"
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "CLOCK TREE FAIL ($corner)"
    exit 1
}
puts "CLOCK TREE PASS ($corner)"

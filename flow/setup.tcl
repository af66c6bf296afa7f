# Session set-up shared by the layout stages
source [file join [file dirname [info script]] settings.tcl]
set flow_dir [file dirname [file normalize [info script]]]

set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

proc run_hook {name} {
    set file [file join $::env(TOOL_HOOKS) $name.tcl]
    if {[file exists $file]} { source $file }
}

# Views
source [file join [file dirname [info script]] lefs.tcl]

# Cut resistances of the technology LEF (20 ohm on Via1 to Via4), before the platform's RC settings replace them
set cut_ohms [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} { dict set cut_ohms [$layer getName] [$layer getResistance] }
}

define_corners slow fast
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]]
foreach macro $::env(MACROS) {
    dict lappend libraries slow $platform/lib/${macro}_slow_1p08V_125C.lib
    dict lappend libraries fast $platform/lib/${macro}_fast_1p32V_m55C.lib
}
dict for {corner files} $libraries {
    foreach file $files { read_liberty -corner $corner $file }
}

# Design, from the netlist or from the stage before
proc load_design {from} {
    if {$from eq "netlist"} {
        read_verilog $::build/synth/$::top.v
        link_design $::top
    } else {
        read_db $::build/$from/$::top.odb
    }
    # A constraint that names nothing stops the stage.
    set_mode func
    with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
    puts -nonewline $messages
    if {[regexp -line {^.*not found.*$} $messages unmatched]} { error "setup: $unmatched" }
    source $::env(SETRC_FILE)
    estimate_cuts
    set_dont_use $::env(DONT_USE_CELLS)
    if {$from ne "netlist"} {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    }
}

# The platform's RC settings give every cut 2 ohm, and write that into the technology, where extraction reads
# it too. Estimates and extraction take the technology LEF's values instead, as sign-off does, because the
# tenfold difference cost about 0.3 ns on paths with many vias.
proc estimate_cuts {} {
    dict for {layer ohms} $::cut_ohms { set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] }
}
proc technology_cuts {} {
    dict for {layer ohms} $::cut_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
}

# Extracted wires, read back for timing
# The layout tool's own extraction came out 3% heavier than sign-off's on the median net, and up to 0.1 ns apart
# on single paths in either direction, so routed timing reads the extraction of OpenROAD, which sign-off runs, on
# the same rules. The rules hold one model, and each corner reads a copy of the file whose capacitance unit carries
# that corner's factor, as sign-off's maximum- and minimum-RC corners do.
proc extract_wires {spef} {
    set root [file rootname $spef]
    write_def ${root}_extracted.def
    set ::env(EXTRACT_DEF) ${root}_extracted.def
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -exit -threads $::env(THREADS) [file join $::flow_dir extract.tcl] > ${root}_extracted.log 2>@1
    file delete ${root}_extracted.def
    set text [read [open $spef]]
    foreach {corner factor} $::env(RC_CORNER_FACTORS) {
        set copy ${root}_$corner.spef
        set file [open $copy w]
        puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF} $text "*C_UNIT $factor PF"]
        close $file
        read_spef -corner $corner $copy
    }
}

proc save_stage {stage args} {
    technology_cuts
    file mkdir $::build/$stage
    write_db $::build/$stage/$::top.odb
    if {"def" in $args} { write_def $::build/$stage/$::top.def }
    if {"netlist" in $args} {
        # Bond pads, corners and pad fillers have no function, and the logic views leave them out.
        set physical {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                if {[regexp {^(bondpad_|sg13g2_Corner|sg13g2_Filler)} [$master getName]]} { lappend physical [$master getName] }
            }
        }
        write_verilog -remove_cells $physical $::build/$stage/$::top.v
    }
}

proc instance_names {} {
    set names [dict create]
    foreach inst [[ord::get_db_block] getInsts] { dict set names [$inst getName] 1 }
    return $names
}

proc new_instances {before} {
    lmap inst [[ord::get_db_block] getInsts] { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }
}

# Decap and fill cells fill the row gaps before detailed routing. A step after it that adds or changes cells takes
# out those within DECAP_CLEARANCE um of each, so that legalization finds room there, and plain fill takes what
# is left of the room at the end.
proc clear_decaps {insts} {
    set block [ord::get_db_block]
    set reach [expr {round($::env(DECAP_CLEARANCE) * [$block getDbUnitsPerMicron])}]
    set spacers [concat $::env(DECAP_CELLS) $::env(FILL_CELLS)]
    set rows [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $spacers} { dict lappend rows [[$inst getBBox] yMin] $inst }
    }
    set cleared 0
    foreach inst $insts {
        set box [$inst getBBox]
        set xl [expr {[$box xMin] - $reach}]
        set xh [expr {[$box xMax] + $reach}]
        set yl [expr {[$box yMin] - $reach}]
        set yh [expr {[$box yMax] + $reach}]
        dict for {y decaps} $rows {
            if {$y < $yl - [$box dy] || $y > $yh} continue
            set kept {}
            foreach decap $decaps {
                set other [$decap getBBox]
                if {[$other xMax] > $xl && [$other xMin] < $xh && [$other yMax] > $yl && [$other yMin] < $yh} {
                    odb::dbInst_destroy $decap
                    incr cleared
                } else {
                    lappend kept $decap
                }
            }
            dict set rows $y $kept
        }
    }
    return $cleared
}

# Hold cells added since the names in before, and those of them that drive an SRAM pin
proc report_hold_cells {before summary} {
    set hold_cells 0
    set at_srams 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $before [$inst getName]] || ![string match hold* [$inst getName]]} continue
        incr hold_cells
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} { incr at_srams; break }
            }
        }
    }
    puts $summary "hold_cells $hold_cells"
    puts $summary "hold_cells_at_sram_inputs $at_srams"
}

# Worst slack of each clock, setup at the slow corner and hold at the fast one
proc timing_summary {summary} {
    foreach clock {clk hst_clk code_clk ring_clk} {
        foreach {kind delay corner} {setup max slow hold min fast} {
            set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_clocks $clock] -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
            puts $summary "${kind}_wns_$corner $clock $slack"
        }
    }
    puts $summary "setup_tns_slow [total_negative_slack -max -corner slow]"
    puts $summary "hold_tns_fast [total_negative_slack -min -corner fast]"
}

# Registers that a host-link pad reads or drives, directly or through buffers and delay cells
proc port_flops {net direction {depth 0}} {
    set found {}
    foreach iterm [$net getITerms] {
        if {$direction eq "in" && ![$iterm isInputSignal] || $direction eq "out" && ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isPad] || [$master isBlock]} continue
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
proc host_port_flops {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp $pattern [$bterm getName]]} continue
        foreach iterm [[$bterm getNet] getITerms] {
            set pad [$iterm getInst]
            if {![[$pad getMaster] isPad]} continue
            if {[$bterm getIoType] eq "INPUT"} {
                lappend found {*}[port_flops [[$pad findITerm p2c] getNet] in]
            } else {
                lappend found {*}[port_flops [[$pad findITerm c2p] getNet] out]
            }
        }
    }
    return [lsort -unique $found]
}

# Output ports of the host link, whose hold the clock tree stage sets by hand and the repairs leave alone
proc host_outputs {} {
    get_ports -quiet [lmap bterm [[ord::get_db_block] getBTerms] {
        expr {[regexp $::env(HOST_LINK_PORTS) [$bterm getName]] && [$bterm getIoType] eq "OUTPUT" ? [$bterm getName] : [continue]}
    }]
}

# Global route, with the overflow that it ends with
proc route_globally {report} {
    with_output_to_variable log { global_route -allow_congestion -verbose -congestion_report_file $report }
    puts -nonewline $log
    if {![regexp -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow]} {
        error "global route: no congestion table in its report"
    }
    return $overflow
}

# Markers that the router's own checker finds on the routed design
proc router_violations {report} {
    with_output_to_variable log { detailed_route -check_only -output_drc $report }
    puts -nonewline $log
    set count 0
    foreach {- number} [regexp -all -inline -line {Number of violations = (\d+)} $log] { set count $number }
    return $count
}

# Scan shift as a second mode, with its own scenes at both corners
# The tester clocks every pad in phase in shift, so paths that cross between clocks have hold checks there,
# which the functional constraints leave out. Repairs then see both modes.
proc read_shift_mode {} {
    set_mode shift
    read_sdc $::env(SHIFT_SDC_FILE)
    foreach corner {slow fast} {
        define_scene shift_$corner -mode shift -liberty [dict get $::libraries $corner]
    }
    set_mode func
    lappend ::modes shift
}
set modes func

# Keeps the repairs off the hold of the host link's outputs in every mode, or hands it back
proc hold_host_outputs {state} {
    foreach mode $::modes {
        set_mode $mode
        if {$state eq "kept"} {
            set_false_path -hold -to [host_outputs]
        } else {
            unset_path_exceptions -hold -to [host_outputs]
        }
    }
    set_mode func
}

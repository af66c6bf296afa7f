# Session set-up shared by the layout stages
source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)
set build $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

proc run_hook {name} {
    set file [file join $::env(TOOL_HOOKS) $name.tcl]
    if {[file exists $file]} { source $file }
}

# Views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/$::env(IO_BONDPAD_NAME).lef
foreach macro $::env(MACROS) { read_lef $platform/lef/$macro.lef }

define_corners slow fast
read_liberty -corner slow $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner slow $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty -corner fast $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
read_liberty -corner fast $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
foreach macro $::env(MACROS) {
    read_liberty -corner slow $platform/lib/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $platform/lib/${macro}_fast_1p32V_m55C.lib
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
    with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
    puts -nonewline $messages
    if {[regexp -line {^.*not found.*$} $messages unmatched]} { error "setup: $unmatched" }
    source $::env(SETRC_FILE)
    set_dont_use $::env(DONT_USE_CELLS)
    if {$from ne "netlist"} {
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    }
}

proc save_stage {stage args} {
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

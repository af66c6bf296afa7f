# Hand-off views of the final layout: parasitics, layout views, and a timing model for each corner and mode
source [file join [file dirname [info script]] settings.tcl]

set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)
set input $::env(VIEWS_INPUT)
set views $::env(VIEWS_DIR)
set step $::env(VIEWS_STEP)
set constraints [file join [file dirname [info script]] .. constraints]
set_thread_count $::env(THREADS)
file mkdir $views/reports

# Corners as sign-off names them
# Sign-off extracts the nominal rules once and gives each corner that SPEF with its capacitance unit scaled by the
# corner's factor. The views do the same, so that their SPEF and Liberty agree with what sign-off timed.
set corners [dict create \
    slow {name slow_1p08V_125C cells sg13g2_stdcell_slow_1p08V_125C pads sg13g2_io_slow_1p08V_3p0V_125C
          macros slow_1p08V_125C capacitance 1.12} \
    typical {name typ_1p20V_25C cells sg13g2_stdcell_typ_1p20V_25C pads sg13g2_io_typ_1p2V_3p3V_25C
             macros typ_1p20V_25C capacitance 1} \
    fast {name fast_1p32V_m40C cells sg13g2_stdcell_fast_1p32V_m40C pads sg13g2_io_fast_1p32V_3p6V_m40C
          macros fast_1p32V_m55C capacitance 0.88}]
set corner [expr {$step eq "timing" ? $::env(VIEWS_CORNER) : "typical"}]
if {![dict exists $corners $corner]} { error "views: no corner $corner" }

# Cells, pads and macros
source [file join [file dirname [info script]] lefs.tcl]
set cut_ohms [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0} { dict set cut_ohms [$layer getName] [$layer getResistance] }
}

# Liberty of this corner alone
# With several corners loaded, a model of the fast corner takes the slow corner's clock latency and hides hold misses.
proc read_corner_libraries {} {
    set values [dict get $::corners $::corner]
    set ::pad_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/[dict get $values pads].lib
    set ::libraries [list $::platform/lib/[dict get $values cells].lib $::pad_lib]
    foreach macro $::env(MACROS) { lappend ::libraries $::platform/lib/${macro}_[dict get $values macros].lib }
    foreach library $::libraries { read_liberty $library }
}

switch $step {
parasitics {
    # Parasitics from the final DEF, nominal and scaled for each corner
    # This step runs in OpenROAD with the extraction that sign-off uses. The layout tool's own extraction put the pad
    # cells' metal (about 1.5 pF) on every port net, which sign-off leaves unextracted, and moved port timing by up
    # to 1.3 ns against sign-off's.
    read_def $input/$top.def
    dict for {layer ohms} $cut_ohms { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set nominal $views/reports/${top}_nominal.spef
    write_spef $nominal
    set text [read [open $nominal]]
    if {![regexp -line {^\*C_UNIT 1 PF$} $text]} { error "views: $nominal has no capacitance unit of 1 PF" }
    dict for {name values} $corners {
        set file [open $views/${top}_[dict get $values name].spef w]
        puts -nonewline $file [regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $values capacitance] PF"]
        close $file
    }
    file delete $nominal
}
layout {
    read_corner_libraries
    read_db $input/$top.odb
    set block [ord::get_db_block]

    # Pins on the bond pads
    # Each pin of a port must be exactly the TopMetal2 square of a bond pad on its net, so that the abstract shows
    # where the wires are bonded.
    set bond_pads 0
    foreach bterm [$block getBTerms] {
        set pads {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq $::env(IO_BONDPAD_NAME)} { lappend pads [[$iterm getInst] getBBox] }
        }
        if {[llength $pads] != [llength [$bterm getBPins]]} {
            error "views: [$bterm getName] has [llength [$bterm getBPins]] pins and [llength $pads] bond pads"
        }
        foreach pin [$bterm getBPins] {
            set boxes [$pin getBoxes]
            set box [lindex $boxes 0]
            set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set squares [lmap pad $pads { list TopMetal2 [$pad xMin] [$pad yMin] [$pad xMax] [$pad yMax] }]
            if {[llength $boxes] != 1 || $shape ni $squares} { error "views: a pin of [$bterm getName] is not on its bond pad ($shape)" }
            incr bond_pads
        }
    }
    puts "views: [llength [$block getBTerms]] ports on $bond_pads bond pads"

    # Abstract: outline, pins and every layer blocked over the die
    write_abstract_lef -bloat_occupied_layers $views/$top.lef

    # Netlists
    # The logic netlist leaves out the bond pads, pad corners and pad fillers, as the flow's netlists do. The netlist
    # with supply pins keeps every instance of the layout.
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(bondpad_|sg13g2_Corner|sg13g2_Filler)} [$master getName]]} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $views/$top.v
    write_verilog -include_pwr_gnd $views/${top}_pg.v

    # Constraints of every mode, as read on the final netlist
    set ::clock_tree_built 1
    foreach mode $::env(VIEWS_MODES) {
        set_mode $mode
        read_sdc $constraints/$mode.sdc
        write_sdc -mode $mode $views/${top}_$mode.sdc
    }
}
timing {
    read_corner_libraries
    read_db $input/$top.odb

    set ::clock_tree_built 1
    set mode $::env(VIEWS_MODE)
    set model ${top}_${mode}_[dict get $corners $corner name]
    read_spef $views/${top}_[dict get $corners $corner name].spef
    read_sdc $constraints/$mode.sdc

    # write_timing_model adds a driving cell's delay to every arc, and one taken from the slow library would stand in
    # the other corners' models too, so the constraints must set none.
    write_sdc $views/reports/$model.sdc
    if {[regexp -line {^set_driving_cell.*$} [read [open $views/reports/$model.sdc]] line]} {
        error "views: the $mode constraints set a driving cell ($line)"
    }

    write_timing_model -library_name $model -cell_name $top $views/$model.lib
    set file [open $views/reports/$model.libraries w]
    puts $file $libraries
    close $file

    # The model gives IOVDD the core supply's voltage. We put in the pad ring's voltage from the pad library
    # (3.0 V at the slow corner), so that the model's supply pins are right for the board.
    if {![regexp {voltage_map\s*\(\s*iovdd\s*,\s*([0-9.]+)\s*\)} [read [open $pad_lib]] -> pad_volts]} {
        error "views: no voltage of iovdd in $pad_lib"
    }
    set text [read [open $views/$model.lib]]
    if {![regsub {voltage_map\("IOVDD", [0-9.]+\);} $text "voltage_map(\"IOVDD\", $pad_volts);" text]} {
        error "views: no voltage of IOVDD in $model.lib"
    }
    set file [open $views/$model.lib w]
    puts -nonewline $file $text
    close $file
}
default { error "views: no step $step" }
}

# Read-back of the hand-off views, one step a session (CHECK_STEP): abstract and netlist in openroad, flat and model in sta
source [file join [file dirname [info script]] settings.tcl]
set top $::env(DESIGN_TOP)
set views $::env(VIEWS_DIR)
set input $::env(VIEWS_INPUT)
set step $::env(CHECK_STEP)
set failures 0

proc verdict {name ok detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { incr ::failures }
}

# Expected counts from the final DEF
set def_head [read [open $input/$top.def] 200000]
regexp {DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $def_head -> die_x die_y
regexp {\nCOMPONENTS ([0-9]+) ;} $def_head -> components
set bond_pads 78
set ports 58
set supplies {IOVDD IOVSS VDD VSS}

# Pins of the abstract, by use
set signal_pins {}
set supply_pins {}
foreach line [split [read [open $views/$top.lef]] \n] {
    if {[regexp {^  PIN (\S+)} $line -> pin]} { lappend signal_pins $pin }
    if {[regexp {^\s+USE (POWER|GROUND)} $line]} {
        set signal_pins [lrange $signal_pins 0 end-1]
        lappend supply_pins $pin
    }
}

# Slack and data arrival of the worst path from an input or to an output, or none
proc port_slack {port kind} {
    set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    set paths [find_timing_paths -path_delay $kind $side $port -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return {none none} }
    set path [lindex $paths 0]
    set end [lindex [get_property $path points] end]
    list [format %.4f [get_property $path slack]] [format %.4f [get_property $end arrival]]
}

switch $step {
abstract {
    source [file join [file dirname [info script]] lefs.tcl]
    read_def $input/$top.def
    set block [ord::get_db_block]

    # Bond pads of the layout by the net on their pad pin
    set squares [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(IO_BONDPAD_NAME)} continue
        set box [$inst getBBox]
        dict lappend squares [[[$inst findITerm pad] getNet] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # The abstract read back
    read_lef $views/$top.lef
    set master [[ord::get_db] findMaster $top]
    verdict lef_outline [expr {[$master getWidth] == $die_x && [$master getHeight] == $die_y}] \
        "[ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
    set shapes 0
    set layers [dict create]
    set misplaced {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                incr shapes
                dict incr layers [[$box getTechLayer] getName]
                set square [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {![dict exists $squares $name] || $square ni [dict get $squares $name]} { lappend misplaced $name }
            }
        }
    }
    verdict lef_pins [expr {[llength $signal_pins] == $ports && [lsort $supply_pins] eq $supplies && $shapes == $bond_pads}] \
        "[llength $signal_pins] signal and [llength $supply_pins] supply pins on $shapes pads"
    verdict lef_pin_layers [expr {[dict keys $layers] eq "TopMetal2"}] $layers
    verdict lef_pins_on_bond_pads [expr {![llength $misplaced] && [dict size $squares] == [llength [$master getMTerms]]}] \
        "[expr {[llength $misplaced] ? "off their bond pad: $misplaced" : "every pin is the bond pad on its own net"}]"
    set obstructions [dict create]
    foreach box [$master getObstructions] { dict incr obstructions [[$box getTechLayer] getName] }
    verdict lef_obstructions [expr {[dict size $obstructions] == 7}] [dict keys $obstructions]

    # SPEF headers: nominal units at typical, capacitance scaled at the other corners
    foreach {corner factor} {slow_1p08V_125C 1.12 typ_1p20V_25C 1 fast_1p32V_m40C 0.88} {
        set head [read [open $views/${top}_$corner.spef] 2000]
        set unit [expr {[regexp -line {^\*C_UNIT (\S+) PF$} $head -> value] ? $value : "none"}]
        set ok [expr {[regexp {\*SPEF "ieee 1481-1999"} $head] && [regexp "\\*DESIGN \"$top\"" $head] && $unit == $factor
                      && [regexp -line {^\*R_UNIT 1 OHM$} $head] && [regexp -line {^\*T_UNIT 1 NS$} $head]}]
        verdict spef_$corner $ok "[file size $views/${top}_$corner.spef] bytes, C_UNIT $unit PF (sign-off $factor)"
    }
}
netlist {
    # The netlist with supply pins, linked against the LEF views
    source [file join [file dirname [info script]] lefs.tcl]
    read_verilog $views/${top}_pg.v
    link_design $top
    set block [ord::get_db_block]
    set nets [lmap bterm [$block getBTerms] { expr {[$bterm getName] in $supplies ? [$bterm getName] : [continue]} }]
    verdict netlist_pg_instances [expr {[llength [$block getInsts]] == $components}] \
        "[llength [$block getInsts]] instances, $components in the DEF"
    verdict netlist_pg_ports [expr {[llength [$block getBTerms]] == $ports + 4 && [lsort $nets] eq $supplies}] \
        "[llength [$block getBTerms]] ports, supplies $nets"
    set open_supplies 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supplies }
        }
    }
    verdict netlist_pg_supplies [expr {!$open_supplies}] "$open_supplies supply pins of instances left open"
}
flat {
    # The logic netlist, its corner's SPEF and the mode's constraints, timed as sign-off times them
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    foreach library [read [open $views/reports/${top}_${mode}_$corner.libraries]] { read_liberty $library }
    read_verilog $views/$top.v
    link_design $top
    set physical [expr {$bond_pads + 4 + [llength [regexp -all -inline {\n    - \S+ sg13g2_Filler} [read [open $input/$top.def]]]]}]
    set instances [llength [get_cells *]]
    verdict netlist_instances [expr {$instances == $components - $physical}] \
        "$instances instances, $components in the DEF less $physical bond pads, pad corners and pad fillers"

    sta::redirect_string_begin
    read_spef $views/${top}_$corner.spef
    set messages [sta::redirect_string_end]
    set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
    verdict spef_read [expr {![llength $problems]}] "[llength $problems] warnings[expr {[llength $problems] ? ": [lrange $problems 0 3]" : ""}]"

    # Only the port nets, from bond pad to pad cell, may be left without parasitics, as in sign-off's extraction,
    # and the open outputs of the spare cells, which have no wire.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set drivers [lrange [split [string trim $annotation] \n] 1 end]
    set others {}
    set open_outputs 0
    foreach driver $drivers {
        set driver [string trim $driver]
        if {[regexp {^Found} $driver]} continue
        if {[llength [get_ports -quiet $driver]] || [regexp {^u_pad_[nsew][0-9]+_\w+/pad$} $driver]} continue
        set pin [get_pins -quiet $driver]
        set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : ""}]
        if {[llength $pin] && [string match spare_* $driver]
            && (![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
            incr open_outputs
            continue
        }
        lappend others $driver
    }
    set unannotated [expr {[regexp {Found ([0-9]+) unannotated drivers} $annotation -> count] ? $count : -1}]
    set partial [expr {[regexp {Found ([0-9]+) partially unannotated drivers} $annotation -> count] ? $count : -1}]
    verdict spef_annotation [expr {$unannotated == $ports + $open_outputs && $partial == 0 && ![llength $others]}] \
        "$unannotated nets unannotated: $ports port nets, $open_outputs open spare outputs, $partial partially[expr {[llength $others] ? ", others: [lrange $others 0 3]" : ""}]"

    sta::redirect_string_begin
    read_sdc $views/${top}_$mode.sdc
    set messages [sta::redirect_string_end]
    set problems [regexp -all -inline -line {^(?:Warning|Error).*$} $messages]
    verdict sdc_read [expr {![llength $problems]}] "[llength [all_clocks]] clocks[expr {[llength $problems] ? ", $problems" : ""}]"

    set summary [open $views/reports/${top}_${mode}_$corner.flat w]
    foreach port [concat [all_inputs] [all_outputs]] {
        puts $summary [concat [get_full_name $port] [port_slack $port max] [port_slack $port min]]
    }
    close $summary
}
model {
    set mode $::env(CHECK_MODE)
    set corner $::env(CHECK_CORNER)
    set model ${top}_${mode}_$corner

    # Liberty read back, with a pin for every signal pin of the abstract
    read_liberty $views/$model.lib
    set buses [dict create]
    set directions [dict create]
    foreach pin [get_lib_pins $model/$top/*] {
        set name [get_name $pin]
        if {[regexp {^(\w+)\[([0-9]+)\]$} $name -> base bit]} { dict lappend buses $base $bit }
        dict set directions $name [sta::liberty_port_direction $pin]
    }
    set bits [lmap name [dict keys $directions] { expr {[dict exists $buses $name] ? [continue] : $name} }]
    verdict liberty_pins [expr {[lsort $bits] eq [lsort $signal_pins]}] "[llength $bits] pins, [llength $signal_pins] in the abstract"

    # The model alone on a board with the chip's ports, under the mode's written constraints
    set names {}
    set declarations {}
    foreach name [dict keys $directions] {
        if {[regexp {\[} $name]} continue
        lappend names $name
        if {[dict exists $buses $name]} {
            set bits [dict get $buses $name]
            set direction [dict get $directions "$name\[[lindex $bits 0]\]"]
            lappend declarations "  $direction \[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] $name;"
        } else {
            lappend declarations "  [dict get $directions $name] $name;"
        }
    }
    set wrapper $views/reports/${model}_board.v
    set file [open $wrapper w]
    puts $file "module board ([join $names {, }]);"
    puts $file [join $declarations \n]
    puts $file "  $top chip ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design board
    read_sdc $views/${top}_$mode.sdc

    # Slack at each port against flat timing
    # A model must never be optimistic beyond the interpolation of its tables (1% of the path's delay, with the
    # pads' 10 pF between two load points). It may be pessimistic where it cannot hold the flat design's view: the
    # credit for the clock path that the forwarded code_clk shares with its data, and exceptions with -to. The resets
    # are bounded by set_max_delay -ignore_clock_latency, which a model turns into setup at the clock pins with the
    # tree's delay as credit, so they are listed and not judged.
    set resets {rst_n hst_rst_n ring_rst_n}
    set compared 0
    set optimistic {}
    set pessimistic {}
    set noted {}
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    foreach line [split [string trim [read [open $views/reports/${top}_${mode}_$corner.flat]]] \n] {
        set port [lindex $line 0]
        if {$port in $clock_ports} continue
        foreach kind {max min} values [list [lrange $line 1 2] [lrange $line 3 4]] {
            lassign $values flat arrival
            set slack [lindex [port_slack [get_ports $port] $kind] 0]
            set item [format "%s %s %s (flat %s)" $port [expr {$kind eq "max" ? "setup" : "hold"}] $slack $flat]
            if {$port in $resets} {
                lappend noted $item
                continue
            }
            incr compared
            if {$flat eq "none" && $slack eq "none"} continue
            if {$slack ne "none" && $flat ne "none"} { set tolerance [expr {0.010 + 0.01 * abs($arrival)}] }
            if {$slack eq "none"} {
                lappend optimistic $item
            } elseif {$flat eq "none"} {
                lappend pessimistic $item
            } elseif {$slack - $flat > $tolerance} {
                lappend optimistic $item
            } elseif {$flat - $slack > 0.010} {
                lappend pessimistic $item
            }
        }
    }
    verdict port_slack [expr {$compared > 0 && ![llength $optimistic]}] \
        "$compared port checks, [llength $optimistic] optimistic"
    foreach item $optimistic { puts "  optimistic  $item" }
    foreach item $pessimistic { puts "  pessimistic $item" }
    foreach item $noted { puts "  reset       $item" }
}
default { error "check_views: no step $step" }
}

puts "check_views: $failures failed"
if {$failures} { exit 1 }

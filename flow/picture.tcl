# Pictures of a stage's DEF, the chip and its SRAM array: openroad -no_init -exit flow/picture.tcl
source [file join [file dirname [info script]] settings.tcl]
set top $::env(DESIGN_TOP)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
set folder $::env(FLOW_BUILD)/$stage
set kinds [expr {[info exists ::env(PICTURE_KIND)] ? $::env(PICTURE_KIND) : "chip array"}]
foreach kind $kinds {
    if {$kind ni {chip array}} { error "picture: PICTURE_KIND $kind is neither chip nor array" }
}

source [file join [file dirname [info script]] lefs.tcl]
read_def $folder/$top.def
set block [ord::get_db_block]

proc box_microns {box} {
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
proc center {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# SRAMs by bank and number
set rams {}
set qmap {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
    if {$master eq $::env(COEFFICIENT_RAM)} {
        if {![regexp {u_bank\\?\[?([01])\\?\]?.*u_ram\\?\[?([0-5])\\?\]?} [$inst getName] -> bank ram]} {
            error "picture: no bank and RAM number in [$inst getName]"
        }
        dict set rams $bank $ram [box_microns [$inst getBBox]]
    } elseif {$master eq $::env(QMAP_RAM)} {
        set qmap [box_microns [$inst getBBox]]
    }
}
if {[dict size $rams] != 2 || $qmap eq ""} { error "picture: expected 12 coefficient SRAMs and one quantizer map SRAM" }

# Pin channels, each between RAMs 2c and 2c+1 of a bank
set channels {}
dict for {bank column} $rams {
    foreach component {0 1 2} {
        set lower [dict get $column [expr {2 * $component}]]
        set upper [dict get $column [expr {2 * $component + 1}]]
        set bottom [expr {min([lindex $lower 3], [lindex $upper 3])}]
        set top_edge [expr {max([lindex $lower 1], [lindex $upper 1])}]
        dict set channels $bank $component [list [lindex $lower 0] $bottom [lindex $lower 2] $top_edge]
    }
}

# Channel cells, apart from the capture flops and read mux registers
set capture_pattern {u_core.u_cbuf.u_bank*.u_ram*.dout*}
set channel_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] ne "CORE"} continue
    set read_path 0
    foreach pattern [concat $capture_pattern $::env(READ_MUX_REGISTERS)] {
        if {[string match $pattern $name]} { set read_path 1 }
    }
    if {$read_path} continue
    lassign [center [box_microns [$inst getBBox]]] x y
    dict for {bank column} $channels {
        dict for {component box} $column {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend channel_cells $name }
        }
    }
}

proc label_array {size} {
    set labels {}
    dict for {bank column} $::rams {
        dict for {ram box} $column {
            lappend labels [add_label -position [center $box] -anchor center -color white -size $size "bank $bank RAM $ram"]
        }
    }
    dict for {bank column} $::channels {
        dict for {component box} $column {
            lappend labels [add_label -position [center $box] -anchor center -color white -size $size "channel $component"]
        }
    }
    lappend labels [add_label -position [center $::qmap] -anchor center -color white -size $size "quantizer map"]
}

proc draw_chip {} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    set labels [label_array 11]
    save_image -width $::width $::folder/$::top.png
    foreach label $labels { gui::delete_label $label }
}

proc draw_array {} {
    # Macros and cells, without wires or fill
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false

    # Channels blue (group 7), capture flops yellow (1), read mux registers magenta (3)
    foreach name $::channel_cells { gui::highlight_inst $name 7 }
    set captures [select -type Inst -name $::capture_pattern -highlight 1]
    set registers 0
    foreach pattern $::env(READ_MUX_REGISTERS) { incr registers [select -type Inst -name $pattern -highlight 3] }
    puts "picture: [llength $::channel_cells] channel cells, $captures capture flops, $registers read mux registers"

    # The read mux band lies east of bank 1, from channel 0 to channel 2.
    label_array 12
    set east [lindex [dict get $::rams 1 0] 2]
    set middle [lindex [center [dict get $::channels 1 1]] 1]
    add_label -position [list [expr {$east + 40}] $middle] -anchor "left center" -color white -size 12 "read mux"

    set area [list [expr {[lindex [dict get $::rams 0 0] 0] - 20}] [expr {[lindex [dict get $::rams 0 0] 1] - 20}] \
                  [expr {$east + 260}] [expr {[lindex $::qmap 3] + 20}]]
    save_image -width $::width -area $area $::folder/${::top}_array.png
}

# Highlights can't be cleared, so the chip is drawn before the array.
proc draw {} {
    # Macros in highlight group 5 (dark green), which tells them from the wires drawn over them
    foreach name $::macros { gui::highlight_inst $name 5 }
    foreach kind {chip array} {
        if {$kind ni $::kinds} continue
        gui::save_display_controls
        draw_$kind
        gui::restore_display_controls
    }
}
gui::show draw false

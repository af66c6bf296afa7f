# Floorplan of the chip: die, pad ring, SRAM array, keep-outs, scan flops
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] scan.tcl]
load_design netlist
set block [ord::get_db_block]

proc microns {dbu} { ord::dbu_to_microns $dbu }
proc snap {value step} { expr {round(ceil($value / $step - 1e-9)) * $step} }
proc snap_down {value step} { expr {round(floor($value / $step + 1e-9)) * $step} }

# Outline
# The die and core were frozen with the RTL, from the frozen netlist's cells and macros at the starting utilization,
# so that the package and bond diagram hold while later buffers and RTL fixes raise the utilization a little.
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_width [snap $::env(CORE_WIDTH) $site_width]
set core_height [snap $::env(CORE_HEIGHT) $row_height]
set die_width $::env(DIE_SIZE)
set die_height $die_width
set io_offset [expr {$::env(IO_SEALRING_OFFSET) + $::env(IO_BONDPAD_SIZE)}]
set core_x [snap_down [expr {($die_width - $core_width) / 2.0}] $site_width]
set core_y [snap_down [expr {($die_height - $core_height) / 2.0}] $row_height]
puts [format "floorplan: die %.0f um square, core %.2f x %.2f um" $die_width $core_width $core_height]
initialize_floorplan -site $::env(PLACE_SITE) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]

# Routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Supply nets, before the pad ring joins them by abutment
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# Pad ring
make_fake_io_site -name IOLibSite -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $io_offset

set pads {}
foreach inst [$block getInsts] {
    if {[regexp $::env(PAD_NAME_REGEX) [$inst getName] -> side order]} {
        dict lappend pads $side [list [scan $order %d] [$inst getName] [microns [[$inst getMaster] getWidth]]]
    }
}
set row_start [expr {$io_offset + $::env(IO_LENGTH)}]
set row_length [expr {$die_width - 2 * $row_start}]
foreach {side row groups} [list w IO_WEST $::env(IO_WEST_GROUPS) n IO_NORTH $::env(IO_NORTH_GROUPS) \
                               e IO_EAST $::env(IO_EAST_GROUPS) s IO_SOUTH $::env(IO_SOUTH_GROUPS)] {
    set ordered [lsort -integer -index 0 [dict get $pads $side]]
    if {[llength $ordered] != [tcl::mathop::+ {*}[lmap group $groups { lindex $group 0 }]]} {
        error "floorplan: side $side has [llength $ordered] pads, its groups in the settings count otherwise"
    }
    foreach group $groups {
        lassign $group count start end packed
        set members [lrange $ordered 0 [expr {$count - 1}]]
        set ordered [lrange $ordered $count end]
        set low [expr {$row_start + $start * $row_length}]
        set high [expr {$row_start + $end * $row_length}]
        if {$packed} {
            set span [expr {[tcl::mathop::+ {*}[lmap pad $members { lindex $pad 2 }]] + ($count - 1) * $::env(IO_PAD_GAP)}]
            set at [expr {($low + $high - $span) / 2.0}]
            foreach pad $members {
                place_pad -row $row -location [expr {round($at)}] [lindex $pad 1]
                set at [expr {$at + [lindex $pad 2] + $::env(IO_PAD_GAP)}]
            }
        } else {
            set pitch [expr {($high - $low) / $count}]
            set index 0
            foreach pad $members {
                set at [expr {$low + ($index + 0.5) * $pitch - [lindex $pad 2] / 2.0}]
                place_pad -row $row -location [expr {round($at)}] [lindex $pad 1]
                incr index
            }
        }
    }
}
place_corners sg13g2_Corner
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$::env(IO_FILLER_CELLS)
}
connect_by_abutment
set pad_names [lmap pad [concat {*}[dict values $pads]] { lindex $pad 1 }]
place_bondpad -bond $::env(IO_BONDPAD_NAME) $pad_names -offset [list 5.0 [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]]
remove_io_rows

# SRAM array
# Bank b is column b (west, east). RAM r holds component r/2 and macroblock parity r%2: each component is one
# row pair, the even parity below in MX and the odd above in R0, so that all four macros of a pair have their
# pins on one horizontal channel.
set rams {}
set qmap {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $::env(COEFFICIENT_RAM)} {
        if {![regexp {u_bank\\?\[?([01])\\?\]?.*u_ram\\?\[?([0-5])\\?\]?} $name -> bank ram]} {
            error "floorplan: no bank and RAM number in $name"
        }
        dict set rams $bank $ram $inst
    } elseif {$master eq $::env(QMAP_RAM)} {
        lappend qmap $inst
    }
}
if {[dict size $rams] != 2 || [llength $qmap] != 1} { error "floorplan: expected 12 coefficient SRAMs and one quantizer map SRAM" }
set ram_master [[ord::get_db] findMaster $::env(COEFFICIENT_RAM)]
set ram_width [microns [$ram_master getWidth]]
set ram_height [microns [$ram_master getHeight]]
set qmap_master [[lindex $qmap 0] getMaster]
set qmap_width [microns [$qmap_master getWidth]]
set qmap_height [microns [$qmap_master getHeight]]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Channel height from the nets that the pair's four macros put on it
# We count every net as one horizontal track on Metal3 or Metal5 (pitch 0.42 um), of which a share is left to
# these nets. Tie nets stay local and are not counted. Each read data net counts twice, because the word that
# its capture flop registers leaves the channel east as a net of its own.
set channel 0.0
foreach component {0 1 2} {
    set nets {}
    foreach bank {0 1} {
        foreach ram [list [expr {2 * $component}] [expr {2 * $component + 1}]] {
            foreach iterm [[dict get $rams $bank $ram] getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                set constant 0
                foreach driver [$net getITerms] {
                    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} { set constant 1 }
                }
                if {!$constant} { dict set nets [$net getName] 1 }
                if {[string match A_DOUT* [[$iterm getMTerm] getName]]} { dict set nets "[$net getName] registered" 1 }
            }
        }
    }
    set tracks_per_um [expr {2.0 / 0.42 * $::env(MACRO_CHANNEL_TRACK_SHARE)}]
    set needed [expr {[dict size $nets] / $tracks_per_um}]
    puts [format "floorplan: channel %d carries %d nets, %.1f um of tracks" $component [dict size $nets] $needed]
    set channel [expr {max($channel, $needed)}]
}
set channel [snap [expr {max($channel, $::env(MACRO_CHANNEL_MIN))}] $row_height]
set pair [expr {2 * $ram_height + $channel}]
set gap [snap_down [expr {($core_height - $qmap_height - 3 * $pair) / 4.0}] $row_height]
if {$gap < 2 * $halo_y} { error "floorplan: the core is too short for three row pairs with channels of $channel um" }
puts [format "floorplan: channels %.2f um, bands and gaps %.2f um" $channel $gap]

set middle [expr {$core_x + $core_width / 2.0}]
set column_x [list [snap_down [expr {$middle - $::env(MACRO_COLUMN_GAP) / 2.0 - $ram_width}] $site_width] \
                   [snap [expr {$middle + $::env(MACRO_COLUMN_GAP) / 2.0}] $site_width]]
foreach component {0 1 2} {
    set lower_y [expr {$core_y + $gap + $component * ($pair + $gap)}]
    set upper_y [expr {$lower_y + $ram_height + $channel}]
    foreach bank {0 1} {
        set x [lindex $column_x $bank]
        place_macro -macro_name [[dict get $rams $bank [expr {2 * $component}]] getName] -location [list $x $lower_y] -orientation MX -exact
        place_macro -macro_name [[dict get $rams $bank [expr {2 * $component + 1}]] getName] -location [list $x $upper_y] -orientation R0 -exact
    }
}
set qmap_x [snap_down [expr {$middle - $qmap_width / 2.0}] $site_width]
set qmap_y [expr {$core_y + $core_height - $qmap_height}]
place_macro -macro_name [[lindex $qmap 0] getName] -location [list $qmap_x $qmap_y] -orientation R0 -exact
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# Keep-outs
# Rows stop a halo short of every macro, so no cell sits against a macro edge. The gap between the two columns
# carries the vertical wires between the channels and gets a soft blockage. The channels themselves stay open
# for the capture registers at the macro pins.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y
set dbu [$block getDbUnitsPerMicron]
set stack_low [expr {$core_y + $gap}]
set stack_high [expr {$stack_low + 3 * $pair + 2 * $gap}]
set blockage [odb::dbBlockage_create $block [expr {round(([lindex $column_x 0] + $ram_width) * $dbu)}] [expr {round($stack_low * $dbu)}] \
                  [expr {round([lindex $column_x 1] * $dbu)}] [expr {round($stack_high * $dbu)}]]
$blockage setSoft

# The gaps between the row pairs face no macro pins. Logic placed there wires across the macro rows, where only
# TopMetal1 and the column gap run upright, so they carry wires alone.
set array_low [expr {round(([lindex $column_x 0] - $halo_x) * $dbu)}]
set array_high [expr {round(([lindex $column_x 1] + $ram_width + $halo_x) * $dbu)}]
foreach component {0 1} {
    set gap_low [expr {$core_y + $gap + $component * ($pair + $gap) + $pair}]
    odb::dbBlockage_create $block $array_low [expr {round($gap_low * $dbu)}] $array_high [expr {round(($gap_low + $gap) * $dbu)}]
}

# Scan flops, before the power grid
scan_swap

run_hook floorplan
save_stage floorplan def

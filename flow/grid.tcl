# Power grid: core ring from the supply pads, top-metal mesh, Metal5 over the SRAMs, Metal1 rails
source [file join [file dirname [info script]] setup.tcl]
load_design floorplan

# Supply nets, also of the cells that the floorplan added
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core: ring on the top metals, joined to the pad ring's supply rails at every pad, mesh over the whole core,
# rails in the rows
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
    -core_offsets $::env(PDN_RING_OFFSET) -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TOP_PITCH) \
    -offset [expr {$::env(PDN_TOP_PITCH) / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TOP_WIDTH) -pitch $::env(PDN_TOP_PITCH) \
    -offset [expr {$::env(PDN_TOP_PITCH) / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 across their Metal4 supply pins, up to the TopMetal1 mesh
define_pdn_grid -name sram -macro -voltage_domains CORE -cells [list $::env(COEFFICIENT_RAM) $::env(QMAP_RAM)]
add_pdn_stripe -grid sram -layer Metal5 -width $::env(PDN_MACRO_WIDTH) -pitch $::env(PDN_MACRO_PITCH) \
    -offset [expr {$::env(PDN_MACRO_PITCH) / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Feed points for the drop analysis: where each core supply pad meets its ring, in the form of the sign-off
# configuration's power sources
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/grid
set sources [open $build/grid/power_sources.toml w]
foreach {net_name master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
    set rings {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} continue
            lappend rings [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set pad [$inst getBBox]
        set x [expr {([$pad xMin] + [$pad xMax]) / 2}]
        set y [expr {([$pad yMin] + [$pad yMax]) / 2}]
        set best {}
        foreach ring $rings {
            lassign $ring layer x1 y1 x2 y2
            set vertical [expr {($y2 - $y1) > ($x2 - $x1)}]
            if {$vertical && ($y < $y1 || $y > $y2) || !$vertical && ($x < $x1 || $x > $x2)} continue
            set point [expr {$vertical ? [list [expr {($x1 + $x2) / 2}] $y] : [list $x [expr {($y1 + $y2) / 2}]]}]
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $layer {*}$point] }
        }
        lassign $best - layer px py
        lappend points [format {["%s", %.2f, %.2f]} $layer [expr {$px / double($dbu)}] [expr {$py / double($dbu)}]]
    }
    puts $sources "sources.$net_name = \[[join $points {, }]\]"
}
close $sources

run_hook grid
save_stage grid def

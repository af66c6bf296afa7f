# Release 1.4's last metal change, made inside its final stage: one cell moved and nets routed again
# Release 1.4's flow/final.tcl ran these lines after loading the ECO database, with FINAL_MOVE_CELLS set to
# {_055119_ 0.48} and FINAL_REROUTE_NETS to {{u_core.u_quant.g_ring[2].g_slot[3].coefficient[15]}} in
# flow/settings.tcl. They cleared a Metal2 spacing fault that sign-off's router check found at the pin B1 of
# _055119_ on that layout (runs make-signoff-9 and make-signoff-10), and the layout tool's own check did not.
# The layout with the core rings 5 um apart passes the router check without them, so no stage runs this file.
# It runs as part of the final stage at commit 5589f6f (release 1.4).
if {[llength $::env(FINAL_REROUTE_NETS)] || [llength $::env(FINAL_MOVE_CELLS)]} {
    foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    if {[llength $::env(FINAL_MOVE_CELLS)]} {
        foreach inst [$block getInsts] {
            if {[string match FILL_* [$inst getName]]} { odb::dbInst_destroy $inst }
        }
    }
    foreach {name distance} $::env(FINAL_MOVE_CELLS) {
        set moved [$block findInst $name]
        if {$moved eq "NULL"} { error "final: no cell $name to move" }
        lassign [$moved getLocation] x y
        set locked {}
        foreach inst [$block getInsts] {
            if {$inst ne $moved && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        $moved setLocation [expr {$x + round($distance * [$block getDbUnitsPerMicron])}] $y
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        check_placement
        puts "final: $name moved from $x $y to [$moved getLocation]"
        foreach iterm [$moved getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
    }
    foreach name $::env(FINAL_REROUTE_NETS) {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "final: no net $name to route again" }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/reroute_drc.rpt -verbose 1
    puts "final: [llength $::env(FINAL_REROUTE_NETS)] nets routed again"
}

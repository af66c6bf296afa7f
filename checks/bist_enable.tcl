# A_BIST_EN of every macro in memory BIST mode at the slow corner, against one clk period

set def $::env(BIST_ENABLE_DEF)
set spef $::env(BIST_ENABLE_SPEF)
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/ihp-sg13g2"}]
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $macros { read_lef $platform/lef/$macro.lef }
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros { read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib }
read_def $def
if {![file exists $spef]} { error "bist_enable: $spef is missing" }
read_spef $spef

set ::clock_tree_built 1
read_sdc constraints/bist.sdc

# Enable edges against the next clk edge at each macro
# The macros' timing views hold no check on A_BIST_EN, so sign-off times no path to it. The controller leaves an
# idle cycle on each side of an edge, and we require the edge to reach every macro within one clk period of its
# launch, less the setup uncertainty, at the late derate.
report_checks -path_delay max -unconstrained -to [get_pins -hierarchical */A_BIST_EN] -format full_clock_expanded
set period [get_property [get_clocks clk] period]
set uncertainty [expr {[info exists ::env(BIST_ENABLE_UNCERTAINTY)] ? $::env(BIST_ENABLE_UNCERTAINTY) : 0.25}]
set failures 0
set worst ""
puts [format "%-48s %10s %10s %10s" macro "edge ns" "clock ns" "slack ns"]
foreach pin [get_pins -hierarchical */A_BIST_EN] {
    set macro [get_cells -of_objects $pin]
    set clock_pin [get_pins [get_full_name $macro]/A_CLK]
    set edge [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set clock [get_property $clock_pin arrival_min_rise]
    if {$edge eq "" || $fall eq "" || $clock eq ""} {
        puts "FAIL [get_full_name $pin]: no arrival, so the enable or the clock is not timed"
        incr failures
        continue
    }
    set edge [expr {max($edge, $fall)}]
    set slack [expr {$period + $clock - $uncertainty - $edge}]
    puts [format "%-48s %10.3f %10.3f %10.3f" [get_full_name $macro] $edge $clock $slack]
    if {$slack < 0} { incr failures }
    if {$worst eq "" || $slack < $worst} { set worst $slack }
}
set count [llength [get_pins -hierarchical */A_BIST_EN]]
if {$count != 13} {
    puts "FAIL $count A_BIST_EN pins, not 13"
    incr failures
}
if {$failures} {
    puts "bist-enable: failed, $failures of $count macros"
    exit 1
}
puts [format "bist-enable: passed, %d macros, worst slack %.3f ns against a %.3f ns period" $count $worst $period]

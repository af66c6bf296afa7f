# Synthesis of the chip for gatesyn: gatesyn tools/synth.tcl
set platform $::env(PLATFORM_DIR)
set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries at the slow corner, macros last
read_liberty -dont_use $::env(DONT_USE_CELLS) \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    {*}[lmap macro $::env(MACROS) { string cat $platform/lib/${macro}_slow_1p08V_125C.lib }]
read_lef $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef \
    {*}[lmap macro $::env(MACROS) { string cat $platform/lef/$macro.lef }]

# Pads stay as the RTL places them, and no buffer goes between a pad and its port.
set_port_buffer -none
set_layout_estimate -no_port_buffers
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers pair by name with the RTL for the sign-off checks, and never store a complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

read_rtl -top $top -ignore_assertions {*}$::env(RTL_FILES)
read_sdc -read_dir [file dirname $::env(SDC_FILE)] $::env(SDC_FILE)
set_dont_touch [get_cells u_pad_*]

synthesize -stages $out/stages
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v

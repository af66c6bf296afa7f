# Picture of the placed chip, from its DEF: openroad -no_init -exit flow/picture.tcl
set platform $::env(PLATFORM_DIR)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set folder $::env(FLOW_BUILD)/$stage
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro $::env(MACROS) { read_lef $platform/lef/$macro.lef }
read_def $folder/$::env(DESIGN_TOP).def

# Cells and macros over the pad ring, without the supply mesh
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]
save_image -width $width -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    $folder/$::env(DESIGN_TOP).png

# Physical views of the kit's cells and pads, the bond pad and the SRAMs
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_io.lef
read_lef $::env(PLATFORM_DIR)/lef/$::env(IO_BONDPAD_NAME).lef
foreach macro $::env(MACROS) { read_lef $::env(PLATFORM_DIR)/lef/$macro.lef }

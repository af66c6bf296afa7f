# Parasitics of a routed DEF on the kit's extraction rules, with the technology LEF's cut resistances
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/$::env(IO_BONDPAD_NAME).lef
foreach macro $::env(MACROS) { read_lef $platform/lef/$macro.lef }
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

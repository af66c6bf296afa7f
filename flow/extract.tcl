# Parasitics of a routed DEF on the kit's extraction rules, with the technology LEF's cut resistances
set platform $::env(PLATFORM_DIR)
source [file join [file dirname [info script]] lefs.tcl]
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

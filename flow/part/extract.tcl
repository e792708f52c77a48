# eac_part parasitics of one routed database, for the ECO rounds
source flow/libs.tcl
source flow/part/settings.tcl

read_db $::env(EAC_EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EAC_EXTRACT_OUTPUT)

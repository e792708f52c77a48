# eac_top fill, final database, DEF, netlist and extracted SPEF
source flow/libs.tcl
source flow/top/settings.tcl
source flow/top/back_end.tcl

read_kit_liberty
read_liberty $part_views/eac_part_slow.lib
read_db $build/$::env(EAC_TOP_FINAL_FROM).odb

# Every empty site gets a filler of the flops' threshold.
filler_placement $fill_cells
check_placement
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v

# Extracted parasitics for the project's flat timing and skew checks. The kit
# has one set of extraction rules, which serves both corners; M8 and M9 carry
# no signal, so their missing resistance does not matter here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

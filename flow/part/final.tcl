# eac_part fill, final database, DEF and netlist
source flow/libs.tcl
source flow/part/settings.tcl
source flow/part/back_end.tcl
source flow/part/corners.tcl

read_repair_corners
# EAC_FINAL_FROM names the stage before this one (make's PART_FINAL_FROM).
read_db $build/$::env(EAC_FINAL_FROM).odb
set ::clock_tree_built 1
read_sdc $sdc_func

# Every empty site gets a filler of the flops' threshold.
filler_placement $fill_cells
check_placement
global_connect

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v


# Parasitics for the reports. The kit has one set of extraction rules.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef

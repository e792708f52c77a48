# eac_part timing repair after the tree: setup at the slow corner, hold at the
# fast one, shift paths included
source flow/libs.tcl
source flow/part/settings.tcl
source flow/part/back_end.tcl
source flow/part/corners.tcl
source flow/checks.tcl

read_repair_corners
read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_func

# scan_en stays free, so the chain links get hold repair in the same pass
# and the enable tree meets the scan_en budget.
free_scan_enable
set_propagated_clock [all_clocks]

set_kit_rc
set_wire_rc -clock -layer $clock_wire_layer
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
estimate_parasitics -placement

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# Legalization
# No placement improver here: it moves clock buffers and flops away from the
# tree just built, which on the top spread the gated flops' arrivals from 89
# to 171 ps, and in the partition's r04 the spread at global route doubled.
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_clock_skew -hold

# Stage checks
global_connect
check_constrained
check_macros
check_supplies

write_db $build/4_2_repair.odb

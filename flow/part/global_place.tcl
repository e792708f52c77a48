# eac_part global placement, timing driven at the slow corner
source flow/libs.tcl
source flow/part/settings.tcl
source flow/checks.tcl
source flow/part/port_buffers.tcl

read_kit_liberty
read_db $build/2_3_scan.odb
read_sdc $sdc_func

# The flow times scan_en as a data input, so that repair sees the shift paths
# too. Sign-off holds it in each mode by case analysis.
free_scan_enable

set_kit_rc
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer

# Port buffers
# The fill bus takes 258 buffers, two rows' worth along its share of the edge.
buffer_ports
size_pass_out_buffers $pass_out_buffer
place_port_buffers 4 $pass_buffer_reach

# Routability driven as well: the reorder buffer's bins were full once the
# tree and the hold buffers were in (r15 at global route), and r12's detailed
# route did not converge around it.
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Stage checks
global_connect
check_constrained
check_macros
check_supplies

write_db $build/3_1_gpl.odb

# eac_part electrical repair and legalization
source flow/libs.tcl
source flow/part/settings.tcl
source flow/checks.tcl
source flow/part/port_buffers.tcl

read_kit_liberty
read_db $build/3_1_gpl.odb
read_sdc $sdc_func

# Shift paths are repaired too, as in global placement.
free_scan_enable

set_kit_rc
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design

# Legalization
# improve_placement ignores placement regions, so the pass-through column is
# held FIRM while it runs, as are the port buffers at their pins.
detailed_placement
set column [[[ord::get_db_block] findGroup pass_through] getInsts]
set held [concat $column [lmap entry [port_buffers] {lindex $entry 0}]]
foreach inst $held {
  $inst setPlacementStatus FIRM
}
improve_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Stage checks
global_connect
check_constrained
check_macros
check_supplies

write_db $build/3_2_dpl.odb

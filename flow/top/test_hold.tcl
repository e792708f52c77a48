# eac_top hold repair in shift mode on the global route, ahead of detailed
# routing, at one corner (EAC_CORNER) from EAC_HOLD_INPUT to EAC_HOLD_OUTPUT.
# The scan links from the top's scan_in pins and between the core and
# register trees are timed only in shift, where func's repair never sees them
# (hold -117 ps at SS in r08's first global route). Each corner has a session
# of its own, since with both loaded the shift mode's generated taps took
# the wrong corner's delays (setup -928 ps against +322 ps alone).
source flow/libs.tcl
source flow/top/settings.tcl
source flow/top/back_end.tcl
source flow/checks.tcl
source flow/top/checks.tcl
source flow/top/hold.tcl

set corner $::env(EAC_CORNER)
read_kit_liberty [dict get {slow SS fast FF} $corner]
read_liberty $part_views/eac_part_$corner.lib
read_db $::env(EAC_HOLD_INPUT)
if {![grt::have_routes]} {
  error "test_hold: $::env(EAC_HOLD_INPUT) has no global routes"
}
set ::clock_tree_built 1
read_sdc constraints/eac_top_shift.sdc
set_propagated_clock [all_clocks]

set_kit_rc
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
hold_hand_built

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Hold buffers, and the changed nets routed again
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_hold.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Stage checks
global_connect
check_macros
check_supplies

write_db $::env(EAC_HOLD_OUTPUT)

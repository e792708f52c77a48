# eac_part detailed route on M2 to M6
source flow/libs.tcl
source flow/part/settings.tcl
source flow/part/back_end.tcl

read_kit_liberty
read_db $build/5_1_grt.odb
if {![grt::have_routes]} {
  error "detail_route: 5_1_grt.odb has no global routes"
}

set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
# The marker report is written after every iteration, so that a route that
# is stopped still shows where its markers were.
detailed_route -output_drc $build/reports/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $route_iterations -verbose 1

# ASAP7's LEF has no antenna rules, so this finds nothing and repair has no work.
check_antennas -report_file $build/reports/antennas.txt
if {![design_is_routed]} {
  error "detail_route: unrouted nets"
}

write_db $build/5_2_route.odb

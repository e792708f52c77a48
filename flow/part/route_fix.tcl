# eac_part: the nets that detailed route left with markers, routed again
source flow/libs.tcl
source flow/part/settings.tcl
source flow/part/back_end.tcl
source flow/route_markers.tcl

read_kit_liberty
read_db $build/5_2_route.odb
set block [ord::get_db_block]

set nets [marker_nets $block $build/reports/route_drc.rpt]
if {[llength $nets]} {
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  route_again $block $nets $build/reports/route_fix_drc.rpt $route_iterations
}

write_db $build/5_2_fix.odb

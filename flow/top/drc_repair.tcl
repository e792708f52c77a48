# eac_top repair of the markers that detailed route leaves
source flow/libs.tcl
source flow/top/settings.tcl
source flow/top/back_end.tcl
source flow/top/route_layers.tcl
source flow/route_markers.tcl

read_kit_liberty
read_liberty $part_views/eac_part_slow.lib
read_db $build/5_2_route.odb
set block [ord::get_db_block]

set nets [marker_nets $block $build/reports/route_drc.rpt]
if {[llength $nets]} {
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  route_adjustments
  route_again $block $nets $build/reports/route_drc_repaired.rpt $route_iterations
}

write_db $build/5_3_drc.odb

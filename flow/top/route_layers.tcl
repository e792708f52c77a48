# eac_top global route layers, kept apart from the stages before the route

# Global route keeps every signal off M7 above the partitions. Their
# abstracts leave only M7 open there, and the router took long fill drop
# nets over u_part2 on it, where the slew repair then put wire buffers more
# than 100 rows from any row of the spine (DPL-0036 in r31 and r33). No top
# net has a pin inside a partition's outline, so none needs that layer.
proc route_adjustments {} {
  global min_layer max_layer route_adjustment part_master
  set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set covered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [expr {double([$box xMin]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
      [expr {double([$box yMax]) / $dbu}]] -layer $max_layer -adjustment 1.0
    incr covered
  }
  if {$covered != 4} {
    error "route_adjustments: $covered partitions found, not 4"
  }
}

# eac_top global route layers, kept apart from the stages before the route

# Global route keeps every signal out of the strip between the partitions'
# north edges and the die edge. Nets of the fill drops that start and end
# in the spine below u_part2 were taken up the channels on either side of
# it and along that strip, and the slew repair put wire buffers there, more
# than 100 rows from any row of the spine (DPL-0036 in r31 and r33). No top
# pin lies in the strip.
proc route_adjustments {} {
  global min_layer max_layer route_adjustment part_master
  set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set north ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} continue
    set edge [[$inst getBBox] yMax]
    set north [expr {$north eq "" ? $edge : min($north, $edge)}]
  }
  if {$north eq "" || $north >= [$die yMax]} {
    error "route_adjustments: no strip above the partitions"
  }
  set strip [list [expr {double([$die xMin]) / $dbu}] [expr {double($north) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set tech [ord::get_db_tech]
  set routing 0
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    if {$level >= [[$tech findLayer $min_layer] getRoutingLevel] && $level <= [[$tech findLayer $max_layer] getRoutingLevel]} {
      set_global_routing_region_adjustment $strip -layer [$layer getName] -adjustment 1.0
      incr routing
    }
  }
  puts "route_adjustments: no signal route in [format {%.2f %.2f %.2f %.2f} {*}$strip] on $routing layers"
}

# eac_top repair of the markers that detailed route leaves
source flow/libs.tcl
source flow/top/settings.tcl
source flow/top/back_end.tcl

read_kit_liberty
read_liberty $part_views/eac_part_slow.lib
read_db $build/5_2_route.odb
set block [ord::get_db_block]

# Nets named by the route's markers
set handle [open $build/reports/route_drc.rpt r]
set markers 0
set names {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*violation type:} $line]} {
    incr markers
  }
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend names $name
      } elseif {[regexp {^iterm:(.*)/([^/]*)$} $source -> inst_name pin]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [set iterm [$inst findITerm $pin]] ne "NULL" && [$iterm getNet] ne "NULL"} {
          lappend names [[$iterm getNet] getName]
        }
      }
    }
  }
}
close $handle
set names [lsort -unique $names]
puts "drc_repair: $markers markers on [llength $names] nets"

if {$markers > 0} {
  set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer $route_adjustment

  # Their wires go, and global route lays new guides for them
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial]} {
      puts "drc_repair: $name is no signal net, left as it is"
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "drc_repair: $name routed again"
  }
  global_route -end_incremental

  # The router lays a new route along every guide that it finds, so only
  # the nets of the markers keep theirs.
  set rerouted [dict create]
  foreach name $names {
    dict set rerouted $name 1
    dict set rerouted [string map {\\ {}} $name] 1
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $rerouted [$net getName]]} {
      $net clearGuides
    }
  }
  detailed_route -output_drc $build/reports/route_drc_repaired.rpt -droute_end_iter $route_iterations -verbose 1
  if {![design_is_routed]} {
    error "drc_repair: unrouted nets"
  }
}

write_db $build/5_3_drc.odb

# Routing again the nets that detailed route left with markers, shared by both
# levels' repair stages

# Signal nets named by the markers of a route report
proc marker_nets {block report} {
  set handle [open $report r]
  set markers 0
  set names {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*violation type:} $line]} {
      incr markers
    }
    # The report keeps the netlist's escapes, which a Tcl list would strip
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

  set nets {}
  foreach name [lsort -unique $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || [$net isSpecial]} {
      puts "route markers: $name is no signal net, left as it is"
      continue
    }
    lappend nets $net
  }
  puts "route markers: $markers markers on [llength $nets] signal nets"
  return $nets
}

# The nets' wires go and global route lays new guides for them. The router
# lays a new route along every guide that it finds, so only these nets keep
# theirs.
proc route_again {block nets report iterations} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "route markers: [$net getName] routed again"
  }
  global_route -end_incremental

  foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      $net clearGuides
    }
  }
  detailed_route -output_drc $report -droute_end_iter $iterations -verbose 1
  if {![design_is_routed]} {
    error "route markers: unrouted nets"
  }
}

# eac_part timing ECO on the routed database, one round a session:
# round 1 mends the long clock wires and the slew and capacitance misses,
# round 2 hold and setup on the parasitics of round 1's route. New cells are
# legalized around the fixed ones, and only the changed nets are routed
# again. The parasitics come from an extraction in a session of its own
# (flow/part/extract.tcl), because after extract_parasitics in the same
# session the router read 699,398 markers in the untouched route (r11).
source flow/libs.tcl
source flow/part/settings.tcl
source flow/part/back_end.tcl
source flow/part/corners.tcl
source flow/checks.tcl

set round $::env(EAC_ECO_ROUND)
read_repair_corners
read_db $::env(EAC_ECO_INPUT)
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_kit_rc
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
set block [ord::get_db_block]

# The kit has one set of extraction rules, so both corners read the same file.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(EAC_ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}

proc start_round {} {
  global block before masters
  set before [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_signature $net]
  }
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental

  # The legalizer must be set up before a buffer can be inserted, and nothing
  # moves here, since every cell is locked.
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Only new and resized cells move. Every net whose pins changed or moved
# loses its wires, so that the router takes it up again.
proc end_round {round} {
  global block before masters build route_iterations
  set fixed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose

  set changed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
  puts "eco: round $round, $changed nets to route again"
  if {[info exists ::env(EAC_ECO_DRY)]} {
    exit
  }

  # New cells join the supplies before the router reads them.
  global_connect
  global_route -end_incremental -congestion_report_file $build/reports/congestion_eco_$round.rpt

  # Every net keeps its guides. With only the changed ones kept, the router
  # stopped with DRT-1231 on u_fill/_1358_/A, whose nets the ECO had not
  # touched, when its first iteration took them up (r11).
  #
  # The router can still stop with DRT-1231 (a pin without an access point)
  # on a cell that the ECO did not touch. Every net of that cell then loses
  # its wires too and the router starts again, up to three times.
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/reports/eco_drc_$round.rpt \
                   -droute_end_iter $route_iterations -verbose 1} message]} {
      break
    }
    if {$attempt == 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set cell ""
    foreach word [regexp -all -inline {[^ \t\n]+/[^ \t\n.,]+} $message] {
      set inst [$block findInst [join [lrange [split $word /] 0 end-1] /]]
      if {$inst ne "NULL"} {
        set cell $inst
      }
    }
    if {$cell eq ""} {
      error "eco: no cell named in: $message"
    }
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "eco: round $round, DRT-1231 on [$cell getName], its nets routed again"
  }
  if {![design_is_routed]} {
    error "eco: unrouted nets after round $round"
  }
}

if {$round == 1} {
  # Round 1: clock wires, slew and capacitance
  start_round

  # Long clock wires
  # A few clock nets run far on M3 and M4 around the SRAMs: the head of the
  # bank 0 and 1 SRAM clock chain (its SRAM clock then 80 ps behind banks 2
  # and 3 at FF, and 386 hold misses), and leaf nets whose farthest flops see
  # edges several times the others'. Every clock pin slower than
  # eco_clock_slew gets a buffer halfway from its driver to the centre of the
  # slow pins of its net, which halves the wire that each of them sees.
  proc clock_tree_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
      } elseif {[string match ICG* $master]} {
        set output [$inst findITerm GCLK]
      } else {
        continue
      }
      if {[$output getNet] ne "NULL"} {
        lappend nets {*}[clock_tree_nets [$output getNet]]
      }
    }
    return $nets
  }

  set dbu [$block getDbUnitsPerMicron]
  set number 0
  foreach net [clock_tree_nets [[$block findBTerm clk] getNet]] {
    set slow {}
    set driver ""
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[get_property [get_pins $name] slew_max] > $eco_clock_slew} {
        lappend slow $iterm
      }
    }
    if {$slow eq {} || $driver eq ""} continue
    set x 0.0
    set y 0.0
    set pins {}
    foreach iterm $slow {
      lassign [[$iterm getInst] getLocation] px py
      set x [expr {$x + $px}]
      set y [expr {$y + $py}]
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    lassign [$driver getLocation] dx dy
    set location [list [expr {($dx + $x / [llength $slow]) / 2.0 / $dbu}] [expr {($dy + $y / [llength $slow]) / 2.0 / $dbu}]]
    insert_buffer -buffer_cell $clock_buffer -load_pins $pins \
      -location $location -buffer_name "eco_clock_buffer_$number" -net_name "eco_clock_$number"
    puts "eco: [llength $pins] clock pins of [$net getName] behind eco_clock_buffer_$number at $location"
    incr number
  }
  repair_design -slew_margin $eco_slew_margin
  end_round 1
} else {
  # Round 2: hold and setup
  # Hold keeps 8 ps in hand here. On the routed database the flow's
  # extraction reads the same hold as sign-off's, but flat timing at the top
  # reads a block's hold 4 to 6 ps worse than the block alone.
  set eco_hold_margin 8
  start_round
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns
  end_round 2
}

# Stage checks
check_constrained
check_macros
check_supplies

write_db $::env(EAC_ECO_OUTPUT)

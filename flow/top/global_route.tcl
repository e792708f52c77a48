# eac_top global route on M2 to M7, with repair on its parasitics
source flow/libs.tcl
source flow/top/settings.tcl
source flow/top/back_end.tcl
source flow/top/route_layers.tcl
source flow/top/corners.tcl
source flow/checks.tcl
source flow/top/checks.tcl
source flow/top/hold.tcl

read_top_corners

# Signal nets on a pin of a block (a partition or an SRAM)
proc block_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "" || $pin eq "NULL"} {
        error "global route: no pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
      lappend nets [get_nets -of_objects $pin]
    }
  }
  if {[llength $nets] == 0} {
    error "global route: no net on a block pin"
  }
  return $nets
}

# Nets with a pin over its slew limit, from the violator report
proc slew_violator_nets {} {
  set count [sta::max_slew_violation_count]
  if {$count == 0} {
    return {}
  }
  with_output_to_variable text { report_check_types -max_slew -violators }
  set nets {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin ne "" && $pin ne "NULL"} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    if {$net eq ""} {
      error "global route: no net on slew violator $name"
    }
    lappend nets [get_full_name $net]
  }
  if {[llength $nets] == 0} {
    error "global route: $count slew violations counted and none read from the report"
  }
  return [lsort -unique $nets]
}

read_db $build/4_2_repair.odb
set ::clock_tree_built 1
read_sdc $sdc_func
free_scan_enable
set_propagated_clock [all_clocks]

set_kit_rc
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
route_adjustments
hold_hand_built

pin_access
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair on routed estimates, and the changed nets routed again.
# The nets that the partitions and SRAMs drive are held during the slew
# repair: on routed estimates, each buffer that the repair put on one of
# them started at the block's pin, on the abstract, and a legalization of
# the whole top followed (about 1.7 minutes at 34,000 cells, after nearly
# every buffer on the last 3,300 nets of r24's repair, which was stopped
# after 38 minutes). The repair after the tree has already buffered them on
# placement estimates, so only those that the route takes over their limit
# are repaired, in a second round of their own.
set block_nets [lsort -unique [block_nets]]
puts "global route: [llength $block_nets] nets on block pins held in the slew repair"
set_dont_touch $block_nets
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Held nets over their limit, repaired alone
set held [dict create]
foreach net $block_nets {
  dict set held [get_full_name $net] $net
}
set over [lmap name [slew_violator_nets] {expr {[dict exists $held $name] ? [dict get $held $name] : [continue]}}]
puts "global route: [llength $over] held nets over their slew limit, repaired alone"
if {[llength $over] > 0} {
  unset_dont_touch $over
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
unset_dont_touch $block_nets
puts "global route: [sta::max_slew_violation_count] pins over their slew limit after the repair"
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns -skip_gate_cloning
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Stage checks, with the SDC's own case analysis back on the scan enable
read_sdc $sdc_func
set_propagated_clock [all_clocks]
global_connect
check_top_constrained
check_macros
check_supplies

write_db $build/5_1_grt.odb

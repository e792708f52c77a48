# eac_part timing ECO on the routed database: hold, slew and setup repair on
# extracted parasitics, new cells legalized around the fixed ones, and only
# the changed nets routed again
source flow/libs.tcl
source flow/part/settings.tcl
source flow/part/back_end.tcl
source flow/part/corners.tcl
source flow/checks.tcl

read_repair_corners
read_db $build/5_2_route.odb
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
set_kit_rc
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# Extracted parasitics
# The kit has one set of extraction rules, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/5_3_eco_input.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/5_3_eco_input.spef
}
file delete $build/reports/5_3_eco_input.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Net signatures before the repair
set block [ord::get_db_block]
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
  }
  return [lsort $pins]
}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair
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

# Clock pins with a slow edge
# A few leaf nets reach flops that placement left far from their leaf buffer,
# around an SRAM. Their clock pins see edges several times the others', so
# the slow pins of each such net get a buffer of their own at their centre.
set slow_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] > $eco_clock_slew} {
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend slow_pins $net $pin
  }
}
set dbu [$block getDbUnitsPerMicron]
set number 0
dict for {net pins} $slow_pins {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set location [list [expr {$x / [llength $pins] / $dbu}] [expr {$y / [llength $pins] / $dbu}]]
  insert_buffer -buffer_cell $clock_buffer -load_pins $pins \
    -location $location -buffer_name "eco_clock_buffer_$number" -net_name "eco_clock_$number"
  puts "eco: [llength $pins] clock pins of $net behind eco_clock_buffer_$number"
  incr number
}
repair_design -slew_margin $eco_slew_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns

# Only new and resized cells move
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

# Wires of every net whose pins changed or moved are removed, so that the
# router takes them up again.
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr changed
}
puts "eco: $changed nets to route again"
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
detailed_route -output_drc $build/reports/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
if {![design_is_routed]} {
  error "eco: unrouted nets"
}

# Timing after the ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/5_3_eco_output.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/5_3_eco_output.spef
}
file delete $build/reports/5_3_eco_output.spef
report_worst_slack -max
report_worst_slack -min
report_tns

# Stage checks
global_connect
check_constrained
check_macros
check_supplies

write_db $build/5_3_eco.odb

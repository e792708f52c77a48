# eac_part clock tree: a BUFx12 tree for the flops, clock gates and SRAMs
source flow/libs.tcl
source flow/part/settings.tcl
source flow/part/back_end.tcl
source flow/part/corners.tcl
source flow/checks.tcl

read_repair_corners
read_db $build/3_3_chains.odb
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]

set_kit_rc
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer

# The platform's clock wire estimate is 51 ohm/um, while the tree is routed on
# M5 with 19, so the estimate follows M5 to keep the tree from over-buffering.
set_wire_rc -clock -layer $clock_wire_layer


# SRAM clock pins off the tree builder
# Left on, they share its macro tree with the clock gates, which it balanced
# badly here (gated flops spread over 140 ps). They join the tree again below.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend sram_pins $pin
  }
}

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

# SRAMs at the level of the clock gates
# Each SRAM gets a buffer beside the nearest clock gate, fed from the net one
# level above that gate's, so it is clocked ahead of the flops around it. Its
# setup paths have over 200 ps to spare both ways, while its inputs need 50 ps
# of hold, and at the flops' latency they took about 2,500 hold buffers.
set gates [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set buffer_master [[ord::get_db] findMaster $clock_buffer]
set number 0
foreach pin $sram_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach gate $gates {
    lassign [$gate getLocation] gx gy
    set distance [expr {abs($gx - $x) + abs($gy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $gate
      set best $distance
    }
  }
  set feed [[$nearest findITerm CLK] getNet]
  set driver ""
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set feed [[$driver findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$number"]
  $buffer setLocation {*}[$nearest getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "sram_clock_$number"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts: %s beside %s, %.1f um from the SRAM" [[$pin getInst] getName] [$nearest getName] \
    [expr {double($best) / [$block getDbUnitsPerMicron]}]]
  incr number
}

# Subtree balancing
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
set balance_parasitics {estimate_parasitics -placement}
set balance_prefix clock_balance
source flow/part/balance.tcl

# Legalization
detailed_placement
check_placement -verbose

# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
source flow/part/latency.tcl
report_worst_slack -max
report_worst_slack -min
report_tns

# Stage checks
global_connect
check_constrained
check_macros
check_supplies

write_db $build/4_1_cts.odb

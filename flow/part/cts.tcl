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

# Small gated subtrees
# The tree builder gives every gated net a root buffer and leaf buffers at
# the centre of its flops. The reorder buffer's 48 tag fields (10 or 11 flops
# each) lie interleaved in the same rows, so their buffers and clock wires
# stacked in one spot, where r16's detailed route stalled at 42 markers. A
# gate with no more flops than a leaf takes keeps one buffer at their centre.
# The 48 pixel fields (30 flops each, every field spread over some 60 x 20 um
# by the output multiplexer's bit slices) kept a root buffer beside each gate
# and four leaf buffers, 240 BUFx12 in the same rows, and r18's route stalled
# there at 36 markers, between the gates' outputs and their root buffers. A
# gate with up to gated_leaf_limit flops drives one buffer for each leaf's
# worth of them, its flops split at the median along their longer side.
proc gated_subtree {net} {
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || ([string match INV* $master] && [[$inst findITerm Y] getNet] eq "NULL")} {
      lappend buffers $inst
      # The builder's dummy loads, buffers and inverters, drive nothing. Taken
      # for flops, they kept 34 of the 48 pixel gates over the limit.
      if {[[$inst findITerm Y] getNet] eq "NULL"} continue
      lassign [gated_subtree [[$inst findITerm Y] getNet]] below sunk
      lappend buffers {*}$below
      lappend sinks {*}$sunk
    } else {
      lappend sinks $iterm
    }
  }
  return [list $buffers $sinks]
}

set dbu [$block getDbUnitsPerMicron]
set merged 0
set removed 0
set added 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set net [[$gate findITerm GCLK] getNet]
  lassign [gated_subtree $net] buffers sinks
  if {[llength $buffers] < 2 || [llength $sinks] > $gated_leaf_limit} continue
  if {[lsearch -glob [lmap iterm $sinks {[[$iterm getInst] getMaster] getName}] ICG*] >= 0} continue
  set located [lmap iterm $sinks {list $iterm {*}[[$iterm getInst] getLocation]}]
  set groups [list $located]
  if {[llength $sinks] > $clock_cluster_size} {
    set xs [lmap entry $located {lindex $entry 1}]
    set ys [lmap entry $located {lindex $entry 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $located]
    set half [expr {[llength $sorted] / 2}]
    set groups [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
  }
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }
  set name [regsub -all {\W+} [$gate getName] _]
  set part 0
  foreach group $groups {
    set suffix [expr {[llength $groups] > 1 ? "_$part" : ""}]
    set xs [lmap entry $group {lindex $entry 1}]
    set ys [lmap entry $group {lindex $entry 2}]
    set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
    set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_buffer] gated_leaf_$name$suffix]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    # The net takes its own name: a Verilog netlist cannot give a net and a
    # cell the same name.
    set leaf [odb::dbNet_create $block gated_leaf_$name${suffix}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm Y] connect $leaf
    foreach entry $group {
      [lindex $entry 0] connect $leaf
    }
    incr part
  }
  incr merged
  incr removed [llength $buffers]
  incr added [llength $groups]
}
global_connect
puts "cts: $merged small gated subtrees on one buffer a leaf, $removed buffers taken out, $added put in"

# SRAM clock buffers
# Each SRAM gets a buffer at its clock pin, fed from the free tree near the
# SRAM at the last point that still leaves it early enough, and the balancing
# below then delays it to its lead on the flops. Its setup paths have over
# 200 ps to spare both ways, while its inputs need 50 ps of hold. Placed
# beside the nearest clock gate instead, the buffers of banks 0 and 1 hung on one leaf
# net that routed to 225 um, and those SRAMs came 80 ps late at FF, which
# gave 268 of r08's 386 hold endpoints.
set ::clock_tree_built 1
read_sdc $sdc_func
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc arrival {iterm} {
  get_property [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

# Leaf buffers of the free tree: buffers that drive flops, with no clock gate
# between them and the clock port
set flop_arrivals {}
set leaves {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set value [arrival [$inst findITerm CLK]]
    if {[string is double -strict $value] && abs($value) < 1e6} {
      lappend flop_arrivals $value
    }
  }
  if {![string match BUF* $master]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set drives_flops 0
  foreach iterm [$output getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "CLK"
        && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      set drives_flops 1
    }
  }
  if {!$drives_flops} continue
  set free 1
  set net [[$inst findITerm A] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set free 0
      break
    }
    if {![string match BUF* $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$free} {
    lappend leaves $inst
  }
}
set flop_mean [expr {[tcl::mathfunc::double [expr [join $flop_arrivals +]]] / [llength $flop_arrivals]}]
set sram_feed_latest [expr {$flop_mean - $balance_sram_lead - $sram_buffer_delay}]
puts [format "cts: flops %.1f ps on average, SRAM buffers fed by %.1f ps" $flop_mean $sram_feed_latest]

set buffer_master [[ord::get_db] findMaster $clock_buffer]
set number 0
foreach pin $sram_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] lx ly
    set distance [expr {abs($lx - $x) + abs($ly - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  # Up the tree from the leaf's input until the net is early enough, but no
  # further than sram_feed_reach from the SRAM. Without that bound all eight
  # SRAMs hung on the root of the register tree, whose route then ran to
  # 332 um and came late.
  set feed [[$nearest findITerm A] getNet]
  set reach [expr {$sram_feed_reach * [$block getDbUnitsPerMicron]}]
  while {1} {
    set driver [driver_of $feed]
    if {$driver eq "" || [arrival $driver] <= $sram_feed_latest} break
    set above [$driver getInst]
    if {![string match BUF* [[$above getMaster] getName]]} break
    set up [driver_of [[$above findITerm A] getNet]]
    if {$up eq ""} break
    lassign [[$up getInst] getLocation] ux uy
    if {abs($ux - $x) + abs($uy - $y) > $reach} break
    set feed [[$above findITerm A] getNet]
  }

  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$number"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set net [odb::dbNet_create $block "sram_clock_$number"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts: %s fed from %s (%.1f ps), %.1f um from leaf %s" [[$pin getInst] getName] [$feed getName] \
    [expr {$driver eq "" ? 0.0 : [arrival $driver]}] [expr {double($best) / [$block getDbUnitsPerMicron]}] [$nearest getName]]
  incr number
}

# Subtree balancing
set balance_parasitics {estimate_parasitics -placement}
set balance_prefix clock_balance
source flow/part/balance.tcl

# Legalization
detailed_placement
check_placement -verbose

# Chains in clock leaf order
source flow/part/restitch.tcl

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

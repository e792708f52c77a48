# eac_part clock tree: a BUFx12 tree for the flops, clock gates and SRAMs
source flow/libs.tcl
source flow/part/settings.tcl
source flow/part/back_end.tcl
source flow/part/corners.tcl
source flow/checks.tcl

read_repair_corners
read_db $build/3_3_chains.odb
read_sdc $sdc_func
free_scan_enable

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

# Clock cells, spread
# The tree builder moves every clock gate to the middle of its output net,
# and the leaf buffers above stand at the middle of their flops. Gates whose
# flops share the same spread come to one spot with their buffers, and the
# balancing below stacks its BUFx2 there too: the reorder buffer's 48 tag
# and 48 pixel fields at x 102 to 113, y 5 to 16 um and x 135 to 145, y 15
# to 20 um (r23), whose rows went from 60 to 70% cell area at placement to
# 93 to 99% after repair and held 7 of r23's 9 last router markers, and
# u_seam's 24 entry gates with their subtrees' root buffers at x 80 to 101,
# y 80 to 84 um in the gather crossbar (r25, 28 of its 29 last markers).
# Each cell given takes the nearest bin of spread_bin um whose cells stay
# under spread_density of its area: first every leaf buffer (from the middle
# of its flops) and the gated subtrees' root buffers, then their clock gates
# at the middle of their loads, and after the balancing its buffers.
proc spread_clock_cells {leaves gates} {
  global spread_bin spread_density
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set bin [expr {round($spread_bin * $dbu)}]
  set columns [expr {([$core xMax] - [$core xMin] + $bin - 1) / $bin}]
  set rows [expr {([$core yMax] - [$core yMin] + $bin - 1) / $bin}]
  set capacity [expr {$spread_density * double($bin) * $bin}]

  array set moving {}
  foreach inst [concat $leaves $gates] {
    set moving($inst) 1
  }
  array set gate_set {}
  foreach inst $gates {
    set gate_set($inst) 1
  }

  # Cell area in each bin from every other placed cell; SRAMs fill theirs.
  array set used {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [info exists moving($inst)]} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      for {set i [expr {max(0, ([$box xMin] - [$core xMin]) / $bin)}]} {$i <= min($columns - 1, ([$box xMax] - [$core xMin]) / $bin)} {incr i} {
        for {set j [expr {max(0, ([$box yMin] - [$core yMin]) / $bin)}]} {$j <= min($rows - 1, ([$box yMax] - [$core yMin]) / $bin)} {incr j} {
          set used($i,$j) $capacity
        }
      }
      continue
    }
    set key [spread_bin_of $box $core $bin $columns $rows]
    set used($key) [expr {[spread_used used $key] + [spread_area $box]}]
  }

  set moved 0
  set distance 0.0
  foreach inst [concat [lsort -command spread_by_name $leaves] [lsort -command spread_by_name $gates]] {
    set box [$inst getBBox]
    set area [spread_area $box]
    if {[info exists gate_set($inst)]} {
      # A gate stands at the middle of its loads (the leaf buffers, once spread).
      set loads {}
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] > 0} {
        set xs [lmap load $loads {expr {([[$load getBBox] xMin] + [[$load getBBox] xMax]) / 2}}]
        set ys [lmap load $loads {expr {([[$load getBBox] yMin] + [[$load getBBox] yMax]) / 2}}]
        set cx [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
        set cy [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
      } else {
        set cx [expr {([$box xMin] + [$box xMax]) / 2}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    } else {
      set cx [expr {([$box xMin] + [$box xMax]) / 2}]
      set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set i0 [expr {min($columns - 1, max(0, ($cx - [$core xMin]) / $bin))}]
    set j0 [expr {min($rows - 1, max(0, ($cy - [$core yMin]) / $bin))}]
    set best ""
    for {set ring 0} {$ring <= max($columns, $rows) && $best eq ""} {incr ring} {
      for {set i [expr {$i0 - $ring}]} {$i <= $i0 + $ring} {incr i} {
        for {set j [expr {$j0 - $ring}]} {$j <= $j0 + $ring} {incr j} {
          if {$i < 0 || $j < 0 || $i >= $columns || $j >= $rows} continue
          if {max(abs($i - $i0), abs($j - $j0)) != $ring} continue
          if {[spread_used used $i,$j] + $area > $capacity} continue
          set x [expr {$ring == 0 ? $cx : [$core xMin] + $i * $bin + $bin / 2}]
          set y [expr {$ring == 0 ? $cy : [$core yMin] + $j * $bin + $bin / 2}]
          set cost [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $i $j $x $y]
          }
        }
      }
    }
    if {$best eq ""} {
      error "cts: no bin under the spread density for [$inst getName]"
    }
    lassign $best cost i j x y
    set used($i,$j) [expr {[spread_used used $i,$j] + $area}]
    set x [expr {$x - ([$box xMax] - [$box xMin]) / 2}]
    set y [expr {$y - ([$box yMax] - [$box yMin]) / 2}]
    lassign [$inst getLocation] old_x old_y
    if {$x != $old_x || $y != $old_y} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
      set distance [expr {$distance + abs($x - $old_x) + abs($y - $old_y)}]
    }
  }
  puts [format "cts: %d of %d clock cells spread, %.1f um moved on average" \
    $moved [array size moving] [expr {$moved ? $distance / $moved / $dbu : 0.0}]]
}

proc spread_bin_of {box core bin columns rows} {
  set i [expr {min($columns - 1, max(0, (([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin))}]
  set j [expr {min($rows - 1, max(0, (([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin))}]
  return $i,$j
}

proc spread_area {box} {
  expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}
}

proc spread_used {array_name key} {
  upvar 1 $array_name used
  return [expr {[info exists used($key)] ? $used($key) : 0.0}]
}

proc spread_by_name {a b} {
  string compare [$a getName] [$b getName]
}

# Leaf buffers at their flops
# The tree builder puts the leaf buffers of a subtree at the branch points
# of its H-tree over the subtree's bounding box, not at their flops. r27's
# routed partition had 358 of its 692 leaf buffers more than 5 um from the
# middle of their flops and 24 more than 20 um (up to 53.6 um). The clock
# slew misses of r27 (66.4 ps at TT) sat on one such leaf: a BUFx12 29 um
# west of its 8 flops, which stand in one column at the east edge. And
# u_seam's 24 entries, whose 75 flops each spread over 70 x 36 um of the
# gather crossbar, took the same 8 branch points each: 24 leaf buffers
# stacked on each point, where r25's and r27's last router markers lay (the
# VDD short of r27 at (71.8, 87.2) um is on the wire of the leaf buffer that
# stands there). Every buffer that drives flops alone moves to the middle of
# its flops, and is then spread with the gated subtrees' buffers below.
proc leaf_flop_centre {buffer} {
  set output [[$buffer findITerm Y] getNet]
  if {$output eq "NULL"} {
    return {}
  }
  set xs {}
  set ys {}
  set dummies {}
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    # The builder's dummy loads (inverters that drive nothing) go with it.
    set dummy_output [$load findITerm Y]
    if {$dummy_output ne "NULL" && [$dummy_output getNet] eq "NULL"} {
      lappend dummies $load
      continue
    }
    if {[[$load getMaster] isBlock] || [[$iterm getMTerm] getName] ne "CLK"
        || [string match ICG* [[$load getMaster] getName]]} {
      return {}
    }
    set box [$load getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}] \
               [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}] $dummies]
}

set centred {}
set centre_distance 0.0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set centre [leaf_flop_centre $inst]
  if {$centre eq ""} continue
  lassign $centre cx cy dummies
  set box [$inst getBBox]
  set x [expr {$cx - ([$box xMax] - [$box xMin]) / 2}]
  set y [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
  lassign [$inst getLocation] old_x old_y
  set centre_distance [expr {$centre_distance + abs($x - $old_x) + abs($y - $old_y)}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend centred $inst
  foreach dummy $dummies {
    $dummy setLocation $x $y
    $dummy setPlacementStatus PLACED
    lappend centred $dummy
  }
}
if {[llength $centred] == 0} {
  error "cts: no leaf buffer found to centre"
}
puts [format "cts: %d leaf buffers and their dummy loads moved to the middle of their flops, %.1f um on average" \
  [llength $centred] [expr {$centre_distance / [llength $centred] / $dbu}]]

# Gated leaf buffers, gated subtree roots and their gates
set leaves $centred
set gates {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set roots {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set load [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$load getMaster] getName]]} {
      lappend roots $load
    }
  }
  if {[llength $roots] > 0} {
    foreach root $roots {
      if {[lsearch -exact $leaves $root] < 0} {
        lappend leaves $root
      }
    }
    lappend gates $gate
  }
}
spread_clock_cells $leaves $gates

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
free_scan_enable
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
spread_clock_cells [lmap inst [$block getInsts] {expr {[string match *${balance_prefix}_* [$inst getName]] ? $inst : [continue]}}] {}

# Legalization
detailed_placement
check_placement -verbose

# Chains in clock leaf order
source flow/part/restitch.tcl

# Port budgets count from the tree's mean arrival, so the SDC is read again
# once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_func
free_scan_enable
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

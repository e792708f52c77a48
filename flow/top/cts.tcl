# eac_top clock tree: BUFx12f trees below the group multiplexers, the SRAMs on
# the register tree, and the top's trees delayed to the partitions' insertion
source flow/libs.tcl
source flow/top/settings.tcl
source flow/top/back_end.tcl
source flow/top/corners.tcl
source flow/top/latency.tcl
source flow/top/leaf_balance.tcl
source flow/checks.tcl
source flow/top/checks.tcl
source flow/top/hold.tcl

read_top_corners
read_db $build/3_3_chains.odb
read_sdc $sdc_func

set_kit_rc
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
hold_hand_built

# The platform's clock wire estimate is 51 ohm/um, while the tree is routed on
# M5 with 19, so the estimate follows M5 to keep the tree from over-buffering.
set_wire_rc -clock -layer $clock_wire_layer

set db    [ord::get_db]
set block [ord::get_db_block]

# Delay line as built
# Its inverter pairs are the stagger, so the tree builder must leave every
# one of its nets as it is. The nets are held, and compared after the tree.
proc delay_line_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_test_clocks/u_delay_line/* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        set loads [lsort [lmap load [$net getITerms] {string cat [[$load getInst] getName]/[[$load getMTerm] getName]}]]
        dict set nets [$net getName] $loads
      }
    }
  }
  return $nets
}
set line_before [delay_line_nets]
foreach name [dict keys $line_before] {
  [$block findNet $name] setDoNotTouch 1
}

# SRAM clock pins off the tree builder
# Left on, the builder puts them on one macro tree with the partitions, which
# clocks them far ahead of the flops around them. They join the register tree
# below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm clk]
    set feed [$pin getNet]
    $pin disconnect
    lappend sram_pins [list $pin $feed]
  }
}

# Lockup latches off the tree builder
# They open on the falling edge, so they are fed apart once the flops are
# balanced (see below): the top group's incoming latches from the top
# group's tree, u_part0's and u_part1's outgoing latches from their
# partition's clock feed. Left on the feed, the builder balanced the
# outgoing latches against the partition's insertion delay and u_part1's
# opened 55 ps after their target (r17).
set latch_pins {}
set latch_roots {}
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} continue
  set root [clock_root $inst]
  if {$root eq [lindex $scan_group_roots 0] || [string match u_test_clocks/gen_part* $root]} {
    set pin [$inst findITerm CLK]
    $pin disconnect
    lappend latch_pins $pin
    dict set latch_roots $pin $root
  }
}

# Delay line off tck
# The builder takes the line's first inverter on tck for a macro and tries
# to move it onto a tree of its own. The line is taken off tck here and put
# back on the port's net after the tree, so it starts from the pin itself.
set line_inputs {}
foreach iterm [[$block findNet tck] getITerms] {
  set inst [$iterm getInst]
  if {[string match u_test_clocks/u_delay_line/* [$inst getName]]} {
    $inst setDoNotTouch 0
    $iterm disconnect
    lappend line_inputs $iterm
  }
}

# Group multiplexers held in place
# The tree builder moves a clock gate to the middle of its sinks and clones it
# for far groups of them. It took two partitions' multiplexers halfway across
# the die, each behind an unbuffered clock input with a 1.2 ns edge. It
# leaves a fixed cell alone, so the multiplexers are locked for the build.
set held_muxes {}
foreach inst [$block getInsts] {
  if {[string match u_test_clocks/* [$inst getName]] && ![string match u_test_clocks/u_delay_line/* [$inst getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held_muxes $inst
  }
}

# Partition clock pins off the tree builder
# With the pins on it, the builder's latency balancer read the partitions'
# longest tree path from their views and delayed the top's multiplexer by
# 27 buffers (440 ps) and the partition branches by 6 to 12 more, so the
# core flops came 1,075 ps after clk at SS (r19) and the 5% derates opened
# over 100 ps on every path between the top and a partition. The pins are
# put back after the tree, fed along the way, and the top's trees are
# brought to them below.
set part_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    set pin [$inst findITerm clk]
    lappend part_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

repair_clock_inverters
clock_tree_synthesis -root_buf $clock_buffer -buf_list $clock_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -repair_clock_nets

foreach iterm $line_inputs {
  $iterm connect [$block findNet tck]
  [$iterm getInst] setDoNotTouch 1
}
foreach inst $held_muxes {
  $inst setPlacementStatus PLACED
}
set line_after [delay_line_nets]
if {$line_after ne $line_before} {
  error "cts: the tree builder changed the delay line"
}
puts "cts: delay line unchanged, [dict size $line_after] nets"
foreach entry $part_clock_pins {
  lassign $entry pin net
  $pin connect $net
}

# The builder's delay buffers ahead of the partition multiplexers
# With the partition pins off, the latency balancer still delayed each
# partition multiplexer's branch to the top's tree, 25 buffers (430 ps)
# ahead of u_part0's (r20's second try). Every delay buffer whose loads,
# through buffers, are only partition multiplexers is taken out.
proc mux_terminals {inst} {
  set found {}
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      } else {
        lappend found [$load getName]
      }
    }
  }
  return $found
}
set mux_delays {}
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [lindex [split [$inst getName] /] end]]} continue
  set terminals [mux_terminals $inst]
  if {[llength $terminals] && [llength [lsearch -all -inline -not -glob $terminals {u_test_clocks/gen_part*u_mode_mux/*}]] == 0} {
    lappend mux_delays $inst
  }
}
foreach inst $mux_delays {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}
puts "cts: [llength $mux_delays] of the builder's delay buffers taken from ahead of the partition multiplexers"

# Leaf balance
# The tree's buffers are legalized first, because a buffer inserted by its
# loads is legalized at once and needs the legalizer's grid.
detailed_placement
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach root $scan_group_roots {
  leaf_balance $root
}

# SRAMs on the register tree
# Each SRAM gets a buffer beside it, fed from the net one level above the
# leaf buffer nearest to its clock pin, so it is clocked with the flops
# around it. Only leaves that no clock gate drives will do, because the
# SRAMs are clocked on every cycle.
proc ungated_root {inst} {
  set net [[$inst findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "port" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return "none"
}
set leaves {}
foreach inst [$block getInsts] {
  if {![string match $clock_buffer [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} continue
  set flops 0
  foreach iterm [$net getITerms] {
    if {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      incr flops
    }
  }
  if {$flops && [ungated_root $inst] eq [lindex $scan_group_roots 0]} {
    lappend leaves $inst
  }
}
set buffer_master [$db findMaster $clock_buffer]
set number 0
foreach entry $sram_pins {
  lassign $entry pin feed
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
  if {$nearest eq ""} {
    error "cts: no leaf of the core tree for [[$pin getInst] getName]"
  }
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$number"]
  $buffer setLocation [expr {$x - [$buffer_master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  set net [odb::dbNet_create $block "sram_clock_$number"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "cts: %s fed beside it from above %s, %.1f um away" [[$pin getInst] getName] [$nearest getName] \
    [expr {double($best) / [$block getDbUnitsPerMicron]}]]
  incr number
}
detailed_placement

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_latency_by_kind tree

# Partition insertion delay
# The view's clock pin carries the partition's shortest and longest clock
# tree path at the slow corner. The partition's port registers lie between,
# so the top aims at the middle.
proc view_tree_paths {file} {
  set channel [open $file]
  set inside 0
  set kind ""
  set paths {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("clk"\)} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*pin\(} $line]} {
      break
    } elseif {$inside && [regexp {timing_type : (min|max)_clock_tree_path} $line -> kind]} {
      continue
    } elseif {$inside && $kind ne "" && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
      dict set paths $kind $value
      set kind ""
    }
  }
  close $channel
  if {![dict exists $paths min] || ![dict exists $paths max]} {
    error "cts: no clock tree path on the clk pin of $file"
  }
  list [dict get $paths min] [dict get $paths max]
}
lassign [view_tree_paths $part_views/eac_part_slow.lib] part_min part_max
set part_insertion [expr {($part_min + $part_max) / 2}]
puts [format "cts: partition insertion %.1f to %.1f ps at the slow corner, aiming at %.1f" $part_min $part_max $part_insertion]

# Buffers at a clock root until its sinks' mean arrival reaches a target.
# Each goes between the root's driver and everything it drove. One buffer
# measures the step, the bulk follows at once, and single buffers close the
# remainder.
proc kind_pins {kinds} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![$inst isBlock] && ![regexp {^(SDF|DFF|ICG|DLL)} $master]} continue
    set pin [$inst findITerm [clock_pin_name $inst]]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    if {[sink_kind $inst] in $kinds} {
      lappend pins [sta::find_pin "[$inst getName]/[clock_pin_name $inst]"]
    }
  }
  return $pins
}

# Clock latency of an edge at a pin, without the edge's time in the waveform
proc latency {pin edge} {
  set clock [lindex [get_property $pin clocks] 0]
  expr {[get_property $pin arrival_max_$edge] - [sta::time_sta_ui [$clock time $edge]]}
}

proc mean_arrival {pins {edge rise}} {
  estimate_parasitics -placement
  mean [lmap pin $pins {latency $pin $edge}]
}

proc delay_root {driver pins target prefix {edge rise}} {
  global delay_buffer delay_buffer_limit
  set block [ord::get_db_block]
  set inst [$block findInst $driver]
  set location [lmap value [$inst getLocation] {expr {double($value) / [$block getDbUnitsPerMicron]}}]
  set added 0
  set buffers {}
  set first [mean_arrival $pins $edge]
  set now $first
  set step 0
  while {$now < $target - $step / 2 && $added < $delay_buffer_limit} {
    set count 1
    if {$step > 0} {
      set count [expr {max(1, int(0.8 * ($target - $now) / $step))}]
    }
    for {set i 0} {$i < $count && $added < $delay_buffer_limit} {incr i} {
      insert_buffer -net [[[$inst findITerm Y] getNet] getName] -buffer_cell $delay_buffer -location $location \
        -buffer_name ${prefix}_$added -net_name ${prefix}_net_$added
      set loads [[[$inst findITerm Y] getNet] getITerms]
      if {[llength $loads] != 2} {
        error "cts: $driver drives [expr {[llength $loads] - 1}] pins after a delay buffer, not one"
      }
      foreach iterm $loads {
        if {[$iterm isInputSignal]} {
          lappend buffers [$iterm getInst]
        }
      }
      incr added
    }
    # The buffers are placed on one spot, so each round is legalized before
    # it is measured.
    detailed_placement
    set before $now
    set now [mean_arrival $pins $edge]
    set step [expr {max(5.0, ($now - $before) / $count)}]
  }
  # A round can overshoot: u_part3's clock pin came out 83 ps after its
  # target, a group of latches 39 ps after theirs (r17). The newest buffers
  # are taken out again while the mean stays more than half a step late.
  while {[llength $buffers] && $now - $target > $step / 2} {
    set last [lindex $buffers end]
    set buffers [lrange $buffers 0 end-1]
    set input [[$last findITerm A] getNet]
    set output [[$last findITerm Y] getNet]
    set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $output
    incr added -1
    set now [mean_arrival $pins $edge]
  }
  # The resizer must leave the chain alone, and global_connect skips a held
  # cell, so the supplies are joined first.
  global_connect
  foreach buffer $buffers {
    $buffer setDoNotTouch 1
  }
  puts [format "cts: %d delay buffers after %s, mean arrival of %d pins from %.1f to %.1f ps for %.1f" \
    $added $driver [llength $pins] $first $now $target]
  if {$now < $target - 30} {
    error "cts: $driver stays [format %.1f [expr {$target - $now}]] ps short of its target"
  }
  return $now
}

# Partition clock feeds
# A partition's clock net that has no lockup latch on it has one sink, so the
# tree builder leaves it alone. Its multiplexer, or a buffer that placement
# put on the net, can stand 300 um from the partition's clock pin, so a long
# net gets a chain of tree buffers along the way, the last beside the pin.
# The pin takes 14.3 fF, the partition's own wire to its root buffer, and
# with the last buffer a step short of it (74 um) its edge at SS was 124 ps
# on the placement estimate (r39).
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set part_feeds {}
set feed_buffers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $part_master} continue
  regexp $part_name_pattern [$inst getName] -> index
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set driver [driver_of $net]
  lassign [$driver getLocation] x0 y0
  set box [$pin getBBox]
  set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y1 [expr {min(([$box yMin] + [$box yMax]) / 2, [[$block getCoreArea] yMax])}]
  set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / ($part_clock_step * $dbu)))}]
  if {[llength [$net getITerms]] == 2 && $count > 0} {
    for {set i $count} {$i >= 1} {incr i -1} {
      set x [expr {($x0 + ($x1 - $x0) * $i / double($count)) / $dbu}]
      set y [expr {($y0 + ($y1 - $y0) * $i / double($count)) / $dbu}]
      set name part${index}_clock_feed_$i
      insert_buffer -net [[[$driver findITerm Y] getNet] getName] -buffer_cell $part_feed_buffer -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      foreach iterm [[[$driver findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set buffer [$iterm getInst]
        }
      }
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      lappend feed_buffers $buffer
    }
    puts [format "cts: u_part%d clock pin fed through %d buffers over %.0f um" $index $count \
      [expr {double(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]]
  }
  dict set part_feeds $index [list [$driver getName] [sta::find_pin "[$inst getName]/clk"]]
}
global_connect
foreach buffer $feed_buffers {
  $buffer setDoNotTouch 1
}
detailed_placement

# The four partition pins are brought to one arrival: the latest of them, or
# the core tree's less the partition's insertion where that is later, so
# that the top's paths to every partition see one clock.
estimate_parasitics -placement
set core_now [mean_arrival [kind_pins {{core flop} {core gated flop}}]]
set latest [tcl::mathfunc::max {*}[lmap {index feed} $part_feeds {get_property [lindex $feed 1] arrival_max_rise}]]
set part_target [expr {max($latest, $core_now - $part_insertion)}]
puts [format "cts: partition pins aimed at %.1f ps (latest pin %.1f, core tree %.1f)" $part_target $latest $core_now]
dict for {index feed} $part_feeds {
  lassign $feed driver pin
  if {$part_target - [get_property $pin arrival_max_rise] > $delay_min_gap} {
    delay_root $driver [list $pin] $part_target part${index}_clock_delay
  }
}

# The core tree is delayed at its multiplexer to the partitions' mean pin
# arrival plus the middle of their insertion. The register tree is brought to the
# core tree's insertion below its multiplexer, since both start at tap 2 in
# the test modes. Counted from the ports, as at first, the register flops
# came out 1 ns after the core flops in shift and capture (r07).
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $part_master} {
    regexp $part_name_pattern [$inst getName] -> index
    dict set pins $index [clock_arrival $inst]
  }
}
dict for {index arrival} $pins {
  puts [format "cts: u_part%d clock pin at %.1f ps" $index $arrival]
}
set part_arrival [mean [dict values $pins]]
set core_target [expr {$part_arrival + $part_insertion}]
set core_mean [delay_root u_test_clocks/u_top_mux/u_merge [kind_pins {{core flop} {core gated flop}}] \
  $core_target top_clock_delay]
proc merge_arrival {mux} {
  estimate_parasitics -placement
  get_property [sta::find_pin u_test_clocks/$mux/u_merge/Y] arrival_max_rise
}
set register_target [expr {$core_mean - [merge_arrival u_top_mux] + [merge_arrival u_top_reg_mux]}]
delay_root u_test_clocks/u_top_reg_mux/u_merge [kind_pins {{register flop} {register gated flop}}] \
  $register_target register_clock_delay

# Lockup latches
# A DLLx1 opens on the falling edge, and sign-off times its port skew there,
# while the flops count by their rising edge. Balanced by the rising edge,
# u_part2's and u_part3's incoming latches opened 94 to 118 ps after the
# flops' mean at SS (r14). Each cluster of latches along a partition's south
# edge gets a tree buffer at its centre, fed from the nearest net of its own
# clock whose falling edge leads the target by the feed lead: the top
# group's tree for the incoming latches, the partition's clock feed (the
# cells from its multiplexer to its clock pin) for the outgoing ones. Every
# latch leaf then gets delay buffers until its mean falling arrival meets
# the flops' mean rising arrival plus latch_fall_offset.
set latch_target [expr {[mean_arrival [kind_pins {{core flop} {core gated flop}}]] + $latch_fall_offset}]
proc leads_target {inst} {
  global latch_target latch_feed_lead clock_buffer part_feed_buffer
  # Tree buffers only: a relay on one of the BUFx2 of a partition's delay
  # chain slowed that stage and left u_part1's clock pin about 100 ps after
  # the others (r20).
  if {[[$inst getMaster] getName] ni [list $clock_buffer $part_feed_buffer]} {
    return 0
  }
  expr {[latency [sta::find_pin "[$inst getName]/Y"] fall] <= $latch_target - $latch_feed_lead}
}
set feeds {}
foreach inst [$block getInsts] {
  if {![string match $clock_buffer [[$inst getMaster] getName]] || [ungated_root $inst] ne [lindex $scan_group_roots 0]} continue
  if {[leads_target $inst]} {
    lappend feeds $inst
  }
}
dict set root_feeds [lindex $scan_group_roots 0] $feeds
# A partition's feed, from its clock pin up to its multiplexer
proc feed_chain {index} {
  global part_master part_name_pattern
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $part_master && [regexp $part_name_pattern [$inst getName] -> found]
        && $found == $index} {
      set net [[$inst findITerm clk] getNet]
    }
  }
  set chain {}
  while {[set driver [driver_of $net]] ne ""} {
    lappend chain $driver
    if {![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}
set groups {}
foreach pin $latch_pins {
  regexp $part_name_pattern [[$pin getInst] getName] -> index
  set root [dict get $latch_roots $pin]
  dict lappend groups [list $index $root] $pin
  if {![dict exists $root_feeds $root]} {
    set chain [feed_chain $index]
    if {[[lindex $chain end] getName] ne $root} {
      error "cts: u_part$index's clock feed does not lead to $root"
    }
    # The buffer that drives the partition's clock pin feeds no relay: a
    # relay's wire on that net gave u_part1's pin a 169.8 ps edge at TT
    # (r34).
    dict set root_feeds $root [lmap inst [lrange $chain 1 end] {expr {[leads_target $inst] ? $inst : [continue]}}]
  }
}
set latch_leaves {}
set number 0
dict for {key pins} $groups {
  lassign $key index root
  set feeds [dict get $root_feeds $root]
  # Clusters within the leaf diameter both ways: taken by height alone, the
  # clusters of latches along a partition's edge spread up to 141 um (r39).
  set clusters [lmap group [span_groups [lmap pin $pins {list $pin {*}[[$pin getInst] getLocation]}] \
    [expr {$clock_cluster_diameter * $dbu}] $clock_cluster_size] {lmap entry $group {lindex $entry 0}}]
  foreach cluster $clusters {
    set x [expr {[mean [lmap pin $cluster {lindex [[$pin getInst] getLocation] 0}]] / $dbu}]
    set y [expr {[mean [lmap pin $cluster {lindex [[$pin getInst] getLocation] 1}]] / $dbu}]
    set buffer [odb::dbInst_create $block [$db findMaster $clock_buffer] "latch_clock_buffer_$number"]
    $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "latch_clock_$number"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $cluster {
      $pin connect $net
    }
    set sinks [lmap pin $cluster {sta::find_pin "[[$pin getInst] getName]/CLK"}]

    # The nearest few feeds are tried, each through a relay buffer that drives
    # the latch buffer alone and takes the delay buffers, halfway to a feed
    # farther than half a feed step. The feed whose falling edge comes latest
    # without passing the target is kept.
    set ranked [lsort -real -index 0 [lmap feed $feeds {
      lassign [$feed getLocation] fx fy
      list [expr {abs($fx / $dbu - $x) + abs($fy / $dbu - $y)}] $feed
    }]]
    if {![llength $ranked]} {
      error "cts: no net of $root's tree leads [format %.1f $latch_target] ps by $latch_feed_lead ps"
    }
    set relay [odb::dbInst_create $block [$db findMaster $clock_buffer] "latch_clock_relay_$number"]
    # The net is named apart from its buffer: Yosys rejects a netlist in
    # which a cell and a wire share a name (r29's routed top).
    set relay_net [odb::dbNet_create $block "latch_clock_relay_${number}_net"]
    $relay_net setSigType CLOCK
    [$relay findITerm Y] connect $relay_net
    [$buffer findITerm A] connect $relay_net
    $relay setPlacementStatus PLACED
    set best ""
    foreach entry [lrange $ranked 0 [expr {$latch_feed_tries - 1}]] {
      lassign $entry distance feed
      lassign [$feed getLocation] fx fy
      if {$distance > $part_clock_step / 2} {
        $relay setLocation [expr {round(($fx + $x * $dbu) / 2)}] [expr {round(($fy + $y * $dbu) / 2)}]
      } else {
        $relay setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      }
      [$relay findITerm A] disconnect
      [$relay findITerm A] connect [[$feed findITerm Y] getNet]
      set arrival [mean_arrival $sinks fall]
      set score [expr {$arrival <= $latch_target ? $latch_target - $arrival : 1000 + $arrival - $latch_target}]
      if {$best eq "" || $score < [lindex $best 0]} {
        set best [list $score $arrival $entry]
      }
    }
    lassign $best score arrival entry
    lassign $entry distance feed
    lassign [$feed getLocation] fx fy
    if {$distance > $part_clock_step / 2} {
      $relay setLocation [expr {round(($fx + $x * $dbu) / 2)}] [expr {round(($fy + $y * $dbu) / 2)}]
    } else {
      $relay setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
    [$relay findITerm A] disconnect
    [$relay findITerm A] connect [[$feed findITerm Y] getNet]
    puts [format "cts: u_part%d latches %d fed from %s, falling edge at %.1f ps for %.1f" $index [llength $cluster] \
      [$feed getName] $arrival $latch_target]
    dict set latch_leaves $relay $sinks
    incr number
  }
}
detailed_placement
dict for {driver pins} $latch_leaves {
  set held [$driver isDoNotTouch]
  $driver setDoNotTouch 0
  set now [delay_root [$driver getName] $pins $latch_target [regsub -all {\W+} [$driver getName] _]_latch_delay fall]
  $driver setDoNotTouch [expr {$held || [string match latch_clock_* [$driver getName]]}]
  if {$now > $latch_target + $leaf_tolerance} {
    puts [format "cts: latches after %s open at %.1f ps, %.1f ps after their target" [$driver getName] $now [expr {$now - $latch_target}]]
  }
}

# Test inputs of the clock multiplexers
# The tree builder balances the partition pins in func by starting clk at
# each mode multiplexer at its own time (95 to 376 ps at SS in r08), while
# tap 2 reaches every multiplexer at once. In capture the partition pins then
# spread over 285 ps against the top's flops (hold -288 ps at SS). Each test
# input is therefore delayed by its func input's lead over the latest one,
# so that below the taps every group sees the clock tree of func. The
# register multiplexer gets the top multiplexer's delay, because the
# register tree is aligned to the core tree below them.
proc input_arrival {pin} {
  estimate_parasitics -placement
  get_property [sta::find_pin $pin] arrival_max_rise
}
set mode_muxes {}
foreach inst [$block getInsts] {
  if {[regexp {^u_test_clocks/(gen_part.*u_mode_mux)/u_gate0$} [$inst getName] -> mux]} {
    dict set mode_muxes $mux {}
  }
}
if {[dict size $mode_muxes] != 4} {
  error "cts: [dict size $mode_muxes] partition mode multiplexers, not 4"
}
dict set mode_muxes u_top_mux {}
dict for {mux -} $mode_muxes {
  dict set mode_muxes $mux [input_arrival u_test_clocks/$mux/u_gate0/A]
}
# In func the shift multiplexers pass tap 2 already, so the test inputs
# carry tck's arrival through the line without the capture SDC, whose port
# budgets could not replace func's in this session.
set lags {}
dict for {mux func_arrival} $mode_muxes {
  dict set lags $mux [expr {[input_arrival u_test_clocks/$mux/u_gate1/A] - $func_arrival}]
}
set latest [tcl::mathfunc::max {*}[dict values $lags]]
set test_delay {}
dict for {mux lag} $lags {
  dict set test_delay $mux [expr {$latest - $lag}]
}
dict set test_delay u_top_reg_mux [dict get $test_delay u_top_mux]
# The cell whose output feeds a multiplexer's test input alone, for delays to
# follow. A top multiplexer's test input shares tap 2's net with the others,
# so it gets a feed buffer of its own first. The tap nets are held for the
# tree builder only.
proc test_feed {mux} {
  global delay_buffer line_before
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin u_test_clocks/$mux/u_gate1/A
  set iterm [[$block findInst u_test_clocks/$mux/u_gate1] findITerm A]
  set feed [$iterm getNet]
  if {![dict exists $line_before [$feed getName]]} {
    return [driver_of $feed]
  }
  $feed setDoNotTouch 0
  set location [lmap value [[$iterm getInst] getLocation] {expr {double($value) / $dbu}}]
  set name [regsub -all {\W+} $mux _]_test_feed
  insert_buffer -buffer_cell $delay_buffer -load_pins [list $pin] -location $location \
    -buffer_name $name -net_name ${name}_net
  $feed setDoNotTouch 1
  set buffer [driver_of [$iterm getNet]]
  $buffer setDoNotTouch 1
  return $buffer
}

dict for {mux delay} $test_delay {
  puts [format "cts: %s test input %.1f ps behind its func input's lead" $mux $delay]
  if {$delay < $delay_min_gap} continue
  set pin u_test_clocks/$mux/u_gate1/A
  set target [expr {[input_arrival $pin] + $delay}]
  set buffer [test_feed $mux]
  set held [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  delay_root [$buffer getName] [list [sta::find_pin $pin]] $target [regsub -all {\W+} $mux _]_test_delay
  $buffer setDoNotTouch $held
}

# Capture balance
# The delays above come from func arrivals and left the register tree about
# 70 ps after the core tree in capture (r10 at global route), where
# scan_in[71] into u_regs missed hold by 183 ps at SS. So the test clock is
# timed here with capture's case analysis, and every group whose registers
# come early gets more delay on its test input, up to the latest group. A
# partition counts its pin arrival plus the middle of its insertion delay.
set test_mode_pin [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]
set_case_analysis 1 $test_mode_pin
set_case_analysis 0 [get_ports scan_en]
set capture_groups [list \
  u_top_mux [list [kind_pins {{core flop} {core gated flop}}] 0.0] \
  u_top_reg_mux [list [kind_pins {{register flop} {register gated flop}}] 0.0]]
foreach mux [dict keys $mode_muxes] {
  if {[regexp {gen_part\D*(\d)} $mux -> index]} {
    lappend capture_groups $mux [list [list [lindex [dict get $part_feeds $index] 1]] $part_insertion]
  }
}
set capture_means {}
foreach {mux group} $capture_groups {
  lassign $group pins offset
  dict set capture_means $mux [expr {[mean_arrival $pins] + $offset}]
}
set capture_target [tcl::mathfunc::max {*}[dict values $capture_means]]
foreach {mux group} $capture_groups {
  lassign $group pins offset
  set mean [dict get $capture_means $mux]
  puts [format "cts: %s registers at %.1f ps in capture, %.1f ps before the latest group" $mux $mean \
    [expr {$capture_target - $mean}]]
  if {$capture_target - $mean < $delay_min_gap} continue
  set buffer [test_feed $mux]
  set held [$buffer isDoNotTouch]
  $buffer setDoNotTouch 0
  delay_root [$buffer getName] $pins [expr {$capture_target - $offset}] [regsub -all {\W+} $mux _]_capture_delay
  $buffer setDoNotTouch $held
}
set_case_analysis 0 $test_mode_pin
unset_case_analysis [get_ports scan_en]

# Legalization
detailed_placement
check_placement -verbose

set ::clock_tree_built 1
read_sdc $sdc_func
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_latency_by_kind latency
report_worst_slack -max
report_worst_slack -min
report_tns

# Stage checks
global_connect
check_top_constrained
check_macros
check_supplies

write_db $build/4_1_cts.odb

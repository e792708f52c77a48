# Leaf balance of the top's clock trees, by the arrival at their sinks
#
# The builder balances the branches below a clock gate coarsely: it put
# delay buffers ahead of the tile fetch's beat gates as if each gate were a
# flop, and the routed leaves of those gates came last, with a 167.6 ps edge
# at TT (r10). The AXI head gate's flops came about 90 ps before the rest,
# so the top's shift group spread 300 ps at SS. Each tree is evened out at
# its leaves: a wide leaf or one with a slow edge is split, a builder's
# delay buffer whose sinks all lie late is taken out, and every leaf whose
# sinks come early gets a buffer of the tree's kind at their centre and
# delay buffers ahead of it until its latest sink comes within the
# tolerance of the tree's target.
set ::leaf_buffers 0

# Sinks ({item x y} each, in database units) in groups within span and of at
# most size each: split at the median along the longer side, first anyway
# when force is set, then while a part is wider than span or larger than
# size
proc span_groups {located span size {force 0}} {
  set xs [lmap entry $located {lindex $entry 1}]
  set ys [lmap entry $located {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $located] < 2
      || (!$force && max($width, $height) <= $span && [llength $located] <= $size)} {
    return [list $located]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $located]
  set half [expr {[llength $sorted] / 2}]
  concat [span_groups [lrange $sorted 0 [expr {$half - 1}]] $span $size] \
         [span_groups [lrange $sorted $half end] $span $size]
}

proc tree_sinks {root} {
  set sinks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(SDF|DLL)} [[$inst getMaster] getName]] && [clock_root $inst] eq $root} {
      lappend sinks $inst
    }
  }
  return $sinks
}

proc sink_arrivals {sinks} {
  estimate_parasitics -placement
  set arrivals {}
  foreach inst $sinks {
    dict set arrivals $inst [get_property [sta::find_pin "[$inst getName]/CLK"] arrival_max_rise]
  }
  return $arrivals
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]
}

# Sinks below a clock cell, through buffers, inverters and clock gates
proc cone_sinks {inst} {
  set found {}
  set pending [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(SDF|DLL)} $master]} {
        lappend found $load
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$load findITerm GCLK] getNet]
      }
    }
  }
  return $found
}

proc leaf_balance {root} {
  global clock_buffer delay_buffer leaf_fraction leaf_tolerance leaf_buffer_limit leaf_slew_limit \
    clock_cluster_diameter clock_cluster_size
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set sinks [tree_sinks $root]
  set arrivals [sink_arrivals $sinks]
  set first [list [tcl::mathfunc::min {*}[dict values $arrivals]] [tcl::mathfunc::max {*}[dict values $arrivals]]]
  set delays {}

  # Long leaves
  # The builder leaves some sinks far apart on one net: a clock gate's few
  # flops along the spine, up to 170 um apart on one leaf (r39). A leaf whose
  # sinks spread over more than the builder's cluster diameter, or see a
  # slow edge, is split at the median of its longer side until every part
  # lies within the diameter, and each part gets a buffer of its own at its
  # centre, as does a leaf whose driver stands farther than the diameter.
  set split 0
  set leaves {}
  foreach inst $sinks {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  dict for {name members} $leaves {
    set slew [tcl::mathfunc::max {*}[lmap inst $members {get_property [sta::find_pin "[$inst getName]/CLK"] slew_max}]]
    set located [lmap inst $members {list $inst {*}[$inst getLocation]}]
    set groups [span_groups $located [expr {$clock_cluster_diameter * $dbu}] $clock_cluster_size \
      [expr {$slew > $leaf_slew_limit && [llength $members] >= 4}]]
    if {[llength $groups] < 2} {
      # One group: it gets a buffer of its own only where its driver stands
      # farther than the diameter from its centre (a builder's leaf buffer
      # 58 um from its two flops read a 98 ps edge at SS, r39).
      set net [$block findNet $name]
      set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {$driver eq ""} continue
      lassign [$driver getLocation] dx dy
      set cx [mean [lmap entry $located {lindex $entry 1}]]
      set cy [mean [lmap entry $located {lindex $entry 2}]]
      if {abs($dx - $cx) + abs($dy - $cy) <= $clock_cluster_diameter * $dbu} continue
    }
    foreach group $groups {
      set part [lmap entry $group {lindex $entry 0}]
      set x [expr {[mean [lmap entry $group {lindex $entry 1}]] / $dbu}]
      set y [expr {[mean [lmap entry $group {lindex $entry 2}]] / $dbu}]
      insert_buffer -buffer_cell $clock_buffer -load_pins [lmap inst $part {sta::find_pin "[$inst getName]/CLK"}] \
        -location [list $x $y] -buffer_name leaf_split_$split -net_name leaf_split_${split}_net
      set net [[[lindex $part 0] findITerm CLK] getNet]
      set buffer [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      lappend delays $buffer
      incr split
    }
  }
  if {$split} {
    detailed_placement
    set arrivals [sink_arrivals $sinks]
  }

  # Builder's delay buffers above late sinks only
  set removed 0
  for {set round 0} {$round < 20} {incr round} {
    set target [percentile [dict values $arrivals] $leaf_fraction]
    set taken {}
    set cones {}
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} continue
      set cone [cone_sinks $inst]
      if {![llength $cone] || [lsearch -exact $sinks [lindex $cone 0]] < 0} continue
      set earliest [tcl::mathfunc::min {*}[lmap sink $cone {dict get $arrivals $sink}]]
      lappend cones [list $earliest $inst $cone]
    }
    foreach entry [lsort -real -decreasing -index 0 $cones] {
      lassign $entry earliest inst cone
      if {$earliest < $target + $leaf_tolerance + 25.0} break
      set overlap 0
      foreach sink $cone {
        if {[dict exists $taken $sink]} {
          set overlap 1
          break
        }
      }
      if {$overlap} continue
      foreach sink $cone {
        dict set taken $sink 1
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL"} continue
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    if {![dict size $taken]} break
    set arrivals [sink_arrivals $sinks]
  }

  # Early leaves
  # A leaf is named by its first sink, since its net changes with each
  # buffer.
  set target [percentile [dict values $arrivals] $leaf_fraction]
  set added 0
  set heads {}
  for {set round 0} {$round < $leaf_buffer_limit} {incr round} {
    set leaves {}
    foreach inst $sinks {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set changed 0
    dict for {name members} $leaves {
      set short [expr {$target - [tcl::mathfunc::max {*}[lmap inst $members {dict get $arrivals $inst}]]}]
      if {$short < $leaf_tolerance} continue
      set anchor [lindex [lsort [lmap inst $members {$inst getName}]] 0]
      set buffer_name leaf_delay_[incr ::leaf_buffers]
      # A leaf net can drive other clock buffers too, so every buffer goes
      # in by its loads: the first takes the leaf's sinks, and each later one
      # the input of the one before it.
      if {[dict exists $heads $anchor]} {
        set head [dict get $heads $anchor]
        set loads [list [sta::find_pin "[$head getName]/A"]]
        set cell $delay_buffer
        set from [[$head findITerm A] getNet]
      } else {
        set loads [lmap inst $members {sta::find_pin "[$inst getName]/CLK"}]
        set cell $clock_buffer
        set from [$block findNet $name]
      }
      # The leaf's own buffer stands at the centre of its sinks, and the
      # delay buffers ahead of it at the driver. At the driver, leaf buffers
      # stood up to 68 um from their flops (r39).
      if {[dict exists $heads $anchor]} {
        set driver [lindex [lmap iterm [$from getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        set location [lmap value [$driver getLocation] {expr {double($value) / $dbu}}]
      } else {
        set location [list [expr {[mean [lmap inst $members {lindex [$inst getLocation] 0}]] / $dbu}] \
                           [expr {[mean [lmap inst $members {lindex [$inst getLocation] 1}]] / $dbu}]]
      }
      insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      set feed [[[lindex $members 0] findITerm CLK] getNet]
      if {[dict exists $heads $anchor]} {
        set feed [[[dict get $heads $anchor] findITerm A] getNet]
      }
      set buffer [lindex [lmap iterm [$feed getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
      if {![dict exists $heads $anchor]} {
        dict set heads $anchor $buffer
      }
      if {[[$buffer getMaster] getName] ne $cell} {
        error "leaf_balance: [$feed getName] is driven by [$buffer getName] after a leaf buffer"
      }
      [[$buffer findITerm A] getNet] setSigType CLOCK
      [[$buffer findITerm Y] getNet] setSigType CLOCK
      lappend delays $buffer
      incr added
      incr changed
    }
    if {!$changed} break
    detailed_placement
    set arrivals [sink_arrivals $sinks]
  }
  global_connect
  foreach buffer $delays {
    $buffer setDoNotTouch 1
  }
  set values [dict values $arrivals]
  puts [format "leaf_balance: %s, %d sinks from %.1f-%.1f ps to %.1f-%.1f ps (target %.1f), %d split buffers in, %d builder delay buffers out, %d leaf buffers in" \
    $root [llength $sinks] {*}$first [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target $split $removed $added]
}

# eac_part timing ECO on the routed database, by threshold swaps only
#
# Each move puts a cell's twin of another threshold (L, R or SL) in its
# place. The kit's three abstracts of a cell differ only in the implant
# layer of their obstruction, so pins and wires stay where they are and the
# route is left as it is. (The ECO before this one inserted buffers and
# routed again: in a session of its own the router took up every net along
# its guides, track assignment on all 403,487 wires of r21's route and 44
# minutes at 4 threads for its first iteration, which ended with 3,938
# markers, as long as the detailed route itself.)
#
# Hold: for each endpoint short of eco_hold_margin at any corner, the
# cells that drive its data path, from the endpoint back to the launching
# register, are tried with a slower twin (SL to L to R), nearest the
# endpoint first. Setup: for each endpoint short of eco_setup_margin, the
# same cells with a faster twin (R to L to SL). A swap stays when the
# endpoint gains and the cell's own pins keep the other check's margin (or
# lose nothing where they were short already); otherwise it is undone. A
# hold endpoint that its data path cannot mend, such as a scan input behind
# hold buffers that are slow already, gets a faster twin on the driver of
# its register's clock (see fix_capture).
# The parasitics come from an extraction in a session of its own
# (flow/part/extract.tcl), and every corner reads the same file, since the
# kit has one set of extraction rules.
source flow/libs.tcl
source flow/part/settings.tcl
source flow/part/back_end.tcl
source flow/checks.tcl

# Three corners: setup binds at the slow one and hold at the fast one, but
# on a few scan links at the typical one (r21's route: -0.28 ps at TT where
# FF read +3.8 ps).
proc read_eco_corners {} {
  global platform thresholds srams
  define_corners slow typical fast
  suppress_message STA 1111
  source $platform/liberty_suppressions.tcl
  foreach {corner tag} {slow SS typical TT fast FF} {
    foreach {short vt} $thresholds {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*]] 0]
      }
    }
    foreach sram $srams {
      read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
    }
  }
}

# Hold keeps 8 ps in hand. On the routed database the flow's extraction
# reads the same hold as sign-off's (r21: -4.32 ps at FF both), but flat
# timing at the top reads a block's hold 4 to 6 ps worse than the block alone.
set eco_hold_margin  8
set eco_setup_margin 2
# Endpoints looked at in one pass, and passes
set eco_endpoints 400
set eco_passes    4

read_eco_corners
read_db $::env(EAC_ECO_INPUT)
# The parasitics come before the SDC, whose port budgets count from the
# tree's mean arrival: read after it, they left the budgets on estimated
# wires, and r23's ECO read +0.23 ps of hold on a scan input port path that
# sign-off read above +6.4 ps.
foreach corner {slow typical fast} {
  read_spef -corner $corner $::env(EAC_ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc_func
free_scan_enable
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Worst slack from the worst path of each kind. (sta::worst_slack read
# -1,162 ps after a swap, where report_checks found nothing under -5 ps.)
proc worst_slack_of {delay} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "eco: no $delay path to time"
  }
  return [expr {[[lindex $ends 0] slack] * 1e12}]
}
proc worst {} {
  return [format "setup %.2f ps, hold %.2f ps" [worst_slack_of max] [worst_slack_of min]]
}
puts "eco: before, [worst]"

# Threshold twins: the order runs from fast to slow
set vt_order {SL L R}
proc twin {master step} {
  global db vt_order
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} {
    return NULL
  }
  set index [expr {[lsearch $vt_order $vt] + $step}]
  if {$index < 0 || $index >= [llength $vt_order]} {
    return NULL
  }
  return [$db findMaster $stem[lindex $vt_order $index]]
}

proc pin_slack {pin kind} {
  set value [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
  if {$value eq "" || $value eq "INF"} {
    return 1e9
  }
  return $value
}

# A pin by its full name, taken literally (names hold brackets)
proc pin_named {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    error "eco: no pin named $name"
  }
  return $pin
}

# Worst slack over a cell's output pins for one kind of check
proc cell_slack {inst kind} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [pin_named "[$inst getName]/[[$iterm getMTerm] getName]"]
    set worst [expr {min($worst, [pin_slack $pin $kind])}]
  }
  return $worst
}

# Cells that drive the data path of an endpoint's worst path, endpoint
# first, down to the launching register, whose clock pin ends the list
proc path_cells {path_end} {
  set cells {}
  set first 1
  foreach pin [[$path_end path] pins] {
    if {$first} {
      set first 0
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      if {[get_property $pin is_register_clock]} break
      continue
    }
    if {[get_property $pin is_port]} continue
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst ne "NULL" && [lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

# The cell that drives the clock pin of an endpoint's register, from the
# capture side of its worst path
proc capture_driver {path_end} {
  set clock_path [$path_end target_clk_path]
  if {$clock_path eq "NULL" || $clock_path eq ""} {
    return NULL
  }
  foreach pin [$clock_path pins] {
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
    return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
  return NULL
}

# Worst hold over the outputs and worst setup over the data inputs of the
# registers that a clock driver feeds: what an earlier edge there costs
proc sink_slacks {driver} {
  set hold 1e9
  set setup 1e9
  foreach iterm [$driver getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      if {[$sink isOutputSignal]} continue
      set inst [$sink getInst]
      foreach other [$inst getITerms] {
        if {[$other getNet] eq "NULL" || [$other getSigType] in {POWER GROUND}} continue
        if {$other eq $sink} continue
        set pin [pin_named "[$inst getName]/[[$other getMTerm] getName]"]
        if {[$other isOutputSignal]} {
          set hold [expr {min($hold, [pin_slack $pin hold])}]
        } else {
          set setup [expr {min($setup, [pin_slack $pin setup])}]
        }
      }
    }
  }
  return [list $hold $setup]
}

# A hold endpoint that its data path cannot mend: the driver of its
# register's clock takes a faster twin, so that the edge comes earlier at
# every register it feeds. It stays when the endpoint gains, and the other
# registers' outputs keep the hold margin and their inputs the setup margin
# (or lose nothing where they were short already).
proc fix_capture {name driver} {
  global eco_hold_margin eco_setup_margin
  if {$driver eq "NULL"} {
    return 0
  }
  set endpoint [pin_named $name]
  set swaps 0
  set slack [pin_slack $endpoint hold]
  while {$slack < $eco_hold_margin} {
    set master [$driver getMaster]
    set next [twin $master -1]
    if {$next eq "NULL"} break
    lassign [sink_slacks $driver] hold_before setup_before
    $driver swapMaster $next
    lassign [sink_slacks $driver] hold_after setup_after
    set gain [expr {[pin_slack $endpoint hold] - $slack}]
    if {$gain > 0.05 && ($hold_after >= $eco_hold_margin || $hold_after >= $hold_before)
        && ($setup_after >= $eco_setup_margin || $setup_after >= $setup_before)} {
      set slack [pin_slack $endpoint hold]
      incr swaps
    } else {
      $driver swapMaster $master
      break
    }
  }
  return $swaps
}

# One pass over the endpoints of one kind of check
proc fix_pass {kind} {
  global eco_hold_margin eco_setup_margin eco_endpoints
  if {$kind eq "hold"} {
    set margin $eco_hold_margin
    set other setup
    set other_margin $eco_setup_margin
    set step 1
    set delay min
  } else {
    set margin $eco_setup_margin
    set other hold
    set other_margin $eco_hold_margin
    set step -1
    set delay max
  }
  set ends [find_timing_paths -path_delay $delay -group_path_count $eco_endpoints \
              -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  # The paths go stale at the first swap, so their endpoints and cells are
  # read first.
  set work {}
  puts "eco: $kind, [llength $ends] paths found at [clock seconds]"
  foreach path_end $ends {
    lappend work [list [get_full_name [$path_end pin]] [path_cells $path_end] \
                    [expr {$kind eq "hold" ? [capture_driver $path_end] : "NULL"}]]
  }
  set swaps 0
  set short 0
  foreach entry $work {
    lassign $entry name cells driver
    set endpoint [pin_named $name]
    set slack [pin_slack $endpoint $kind]
    if {$slack >= $margin} continue
    set fixed 0
    foreach inst $cells {
      while {$slack < $margin} {
        set master [$inst getMaster]
        set next [twin $master $step]
        if {$next eq "NULL"} break
        set other_before [cell_slack $inst $other]
        $inst swapMaster $next
        set gain [expr {[pin_slack $endpoint $kind] - $slack}]
        set other_after [cell_slack $inst $other]
        if {$gain > 0.05 && ($other_after >= $other_margin || $other_after >= $other_before)} {
          set slack [pin_slack $endpoint $kind]
          incr swaps
        } else {
          $inst swapMaster $master
          break
        }
      }
      if {$slack >= $margin} {
        set fixed 1
        break
      }
    }
    if {!$fixed && $kind eq "hold"} {
      incr swaps [fix_capture $name $driver]
      set slack [pin_slack $endpoint $kind]
      set fixed [expr {$slack >= $margin}]
    }
    if {!$fixed} {
      incr short
    }
    if {[info exists ::env(EAC_ECO_VERBOSE)]} {
      puts "eco: $kind $name [format %.2f $slack] fixed $fixed swaps $swaps at [clock seconds]"
    }
  }
  puts [format "eco: %s pass, %d endpoints under %.0f ps, %d swaps, %d still short, %s" \
          $kind [llength $work] $margin $swaps $short [worst]]
  return $swaps
}

# Shift-group skew: the scan flops' clock arrivals at SS must spread less
# than 100 ps (the project's shift_skew check). In r23 64 flops of
# u_tile_bank's output word 0 came 35 ps after the rest (388.0 to 512.2 ps),
# behind a balance chain whose buffers drive long wires and an ICGx1 that
# drives 4.7 fF with a 75 ps edge. While the spread is over eco_skew_target,
# the drivers on the latest flop's clock path, nearest the flop first, are
# tried with a faster twin, and a swap stays when the spread shrinks.
set eco_skew_target 90
set eco_skew_swaps  40

proc scan_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc arrival_spread {pins} {
  set low 1e9
  set high -1e9
  set latest ""
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} continue
    if {$arrival < $low} {
      set low $arrival
    }
    if {$arrival > $high} {
      set high $arrival
      set latest $pin
    }
  }
  return [list [expr {$high - $low}] $latest]
}

# Clock drivers from a register's clock pin up to the clock port
proc clock_drivers {pin} {
  set drivers {}
  set iterm [sta::sta_to_db_pin $pin]
  while {$iterm ne "NULL"} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} break
    lappend drivers $driver
    # A buffer passes the clock on from A, a clock gate from CLK; the walk
    # ends at anything else.
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set iterm [$driver findITerm A]
    } elseif {[string match ICG* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
  }
  return $drivers
}

set scan_pins [scan_clock_pins]
lassign [arrival_spread $scan_pins] spread latest
puts [format "eco: scan flops' clock arrivals spread %.1f ps at SS before" $spread]
set skew_swaps 0
while {$spread > $eco_skew_target && $skew_swaps < $eco_skew_swaps} {
  set kept 0
  foreach driver [clock_drivers $latest] {
    set master [$driver getMaster]
    set next [twin $master -1]
    if {$next eq "NULL"} continue
    $driver swapMaster $next
    lassign [arrival_spread $scan_pins] new_spread new_latest
    if {$new_spread < $spread - 0.1} {
      puts [format "eco: %s to %s, spread %.1f ps" [$driver getName] [$next getName] $new_spread]
      set spread $new_spread
      set latest $new_latest
      incr skew_swaps
      set kept 1
      break
    }
    $driver swapMaster $master
  }
  if {!$kept} break
}
puts [format "eco: scan flops' clock arrivals spread %.1f ps at SS after %d swaps" $spread $skew_swaps]

# Data slew: the sign-off holds every data pin to 320 ps at SS. r27's
# route left 8 pins over it (up to 402 ps), on nets that INVx1 cells of
# u_tile_bank drive 37 to 51 um into u_gather around a crowded spot, where
# the repair at global route had seen them 20% under. The driver of each
# net whose worst load edge is over eco_slew_target takes a faster twin
# while the edge shrinks and the driver's outputs keep the hold margin (or
# lose nothing where they were short already).
set eco_slew_target 300

proc slew_drivers {} {
  global block eco_slew_target
  set worst [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver NULL
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock]} continue
    set high 0
    foreach iterm $loads {
      set slew [get_property [pin_named "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
      if {[string is double -strict $slew]} {
        set high [expr {max($high, $slew)}]
      }
    }
    if {$high > $eco_slew_target} {
      dict set worst $driver [list $net $loads $high]
    }
  }
  return $worst
}

proc net_slew {loads} {
  set high 0
  foreach iterm $loads {
    set slew [get_property [pin_named "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
    if {[string is double -strict $slew]} {
      set high [expr {max($high, $slew)}]
    }
  }
  return $high
}

set slew_work [slew_drivers]
set slew_swaps 0
set slew_short 0
dict for {driver entry} $slew_work {
  lassign $entry net loads high
  set start $high
  while {$high > $eco_slew_target} {
    set master [$driver getMaster]
    set next [twin $master -1]
    if {$next eq "NULL"} break
    set hold_before [cell_slack $driver hold]
    $driver swapMaster $next
    set new_high [net_slew $loads]
    set hold_after [cell_slack $driver hold]
    if {$new_high < $high - 1 && ($hold_after >= $eco_hold_margin || $hold_after >= $hold_before)} {
      set high $new_high
      incr slew_swaps
    } else {
      $driver swapMaster $master
      break
    }
  }
  if {$high > $eco_slew_target} {
    incr slew_short
  }
  puts [format "eco: slew on %s, driven by %s (%s): %.1f to %.1f ps" [$net getName] [$driver getName] \
          [[$driver getMaster] getName] $start $high]
}
puts [format "eco: slew, %d nets over %.0f ps at SS, %d swaps, %d still over" \
        [dict size $slew_work] $eco_slew_target $slew_swaps $slew_short]

for {set pass 1} {$pass <= $eco_passes} {incr pass} {
  set swaps [fix_pass hold]
  incr swaps [fix_pass setup]
  if {$swaps == 0} break
}
puts "eco: after, [worst]"

# Threshold count after the swaps
set counts [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> vt]} {
    dict incr counts $vt
  }
}
puts "eco: cells by threshold $counts"

# Stage checks
check_constrained
check_macros
check_supplies

write_db $::env(EAC_ECO_OUTPUT)

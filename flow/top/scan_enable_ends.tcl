# Ends of scan_en at shift entry, for the top's stages and for flat timing

# Every pin that a change of scan_en must reach inside its window: SE of each
# scan flop and clock gate, and scan_en of each partition read as a view. In
# a flat netlist the partitions are hierarchical, so their own SE pins count
# instead. Each entry is {name group setup hold start pin}, where start is
# the startpoint of the worst setup path, and a slack that is no finite
# number is left empty.
proc scan_enable_ends {} {
  set pins {}
  foreach pattern {SDFH* ICG*} {
    set cells [get_cells -quiet -hierarchical -filter "ref_name =~ $pattern" *]
    if {[llength $cells]} {
      lappend pins {*}[get_pins -of_objects $cells -filter "name == SE"]
    }
  }
  foreach view [get_cells -quiet -filter "ref_name == eac_part" *] {
    if {![get_property $view is_hierarchical]} {
      lappend pins [get_pins -of_objects $view -filter "name == scan_en"]
    }
  }

  set ends {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set group top
    if {[regexp {^g_part\D*(\d+)\D*u_part/} $name -> index]} {
      set group u_part$index
    }
    set slacks {}
    foreach delay {max min} {
      set slack [get_property $pin slack_$delay]
      lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? $slack : ""}]
    }
    set start ""
    if {[lindex $slacks 0] ne ""} {
      set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
      set start [get_full_name [[$path start_path] pin]]
    }
    lappend ends [list $name $group {*}$slacks $start $pin]
  }
  return $ends
}

# Worst slacks of each group, one line a group:
# GROUP ENDS UNTIMED NOT_FROM_SCAN_EN SETUP SETUP_PIN HOLD HOLD_PIN
proc scan_enable_groups {ends} {
  set groups [dict create]
  foreach end $ends {
    lassign $end name group setup hold start
    if {![dict exists $groups $group]} {
      dict set groups $group [list 0 0 0 1e30 "" 1e30 ""]
    }
    lassign [dict get $groups $group] count untimed foreign worst_setup setup_pin worst_hold hold_pin
    incr count
    if {$setup eq "" || $hold eq ""} {
      incr untimed
    } elseif {$start ne "scan_en"} {
      incr foreign
    } else {
      if {$setup < $worst_setup} {
        set worst_setup $setup
        set setup_pin $name
      }
      if {$hold < $worst_hold} {
        set worst_hold $hold
        set hold_pin $name
      }
    }
    dict set groups $group [list $count $untimed $foreign $worst_setup $setup_pin $worst_hold $hold_pin]
  }
  set lines {}
  foreach group [lsort [dict keys $groups]] {
    lappend lines [list $group {*}[dict get $groups $group]]
  }
  return $lines
}

# Pins of the timed ends with the least setup (max) or hold (min) slack.
# Reports go to these pins, because a search from scan_en, which selects
# clocks ahead of the port budgets' reference pins, need not end.
proc worst_scan_enable_pins {ends delay count} {
  set index [dict get {max 2 min 3} $delay]
  set timed [lmap end $ends {expr {[lindex $end 2] eq "" || [lindex $end 3] eq "" ? [continue] : $end}}]
  return [lmap end [lrange [lsort -real -index $index $timed] 0 [expr {$count - 1}]] {lindex $end 5}]
}

# Clock gating check on each gate of the group multiplexers' select, where
# the select must settle while both taps are low. Each entry is
# {gate clock setup hold}, with NaN where the gate has no gating check.
proc shift_mux_gates {} {
  set gates {}
  foreach gate [get_cells -quiet u_test_clocks/gen_part*u_shift_mux/u_gate*] {
    set name [get_full_name $gate]
    set clock ""
    set slacks {}
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -to [get_pins $name/B] -group_path_count 1]
      if {[llength $ends] != 1 || ![[lindex $ends 0] is_gated_clock]} {
        lappend slacks NaN
        continue
      }
      set end [lindex $ends 0]
      set clock [get_full_name [get_property $end endpoint_clock]]
      lappend slacks [get_property $end slack]
    }
    lappend gates [list $name $clock {*}$slacks]
  }
  return $gates
}

# Flat timing of eac_top with the partitions' netlists, one mode and one corner
source scripts/flat_load.tcl

set mode $::env(EAC_MODE)
set reports $::env(EAC_REPORTS)
set tag flat_${mode}_$corner
set digits 1
set path_count 5
file mkdir $reports
set summary [open $reports/$tag.part w]
fconfigure $summary -buffering line

puts $summary "design eac_top flat, mode $mode, corner $corner"
puts $summary "top $top_netlist $top_spef"
puts $summary "partition $part_netlist $part_spef"
puts $summary "instances [join $partitions { }]"
puts $summary "annotation unannotated $unannotated_nets partial $partial_nets $unannotated_example"
puts $summary "load_seconds $load_seconds"

# Constraints
# The port budgets count from the mean clock arrival over every register of
# the flat design, the partitions' included, where the top's sign-off counts
# the top's own registers only. Port paths can read a little apart for that.
set analysis_start [clock seconds]
set ::clock_tree_built 1
set ::eac_flat 1
read_constraints constraints/eac_top_$mode.sdc
if {[info exists ::env(EAC_SDC_CASE)] && $::env(EAC_SDC_CASE) ne ""} {
  read_constraints $::env(EAC_SDC_CASE)
  puts $summary "case $::env(EAC_SDC_CASE)"
}
set_propagated_clock [all_clocks]
if {$mode eq "shift"} {
  puts $summary "clock_gates_opened [open_clock_gates]"
}

proc progress {step} {
  puts "flat_timing: $step at [expr {[clock seconds] - $::analysis_start}] s"
}

# Whole design
progress "update"
foreach {delay check} {max setup min hold} {
  puts $summary [format "%s wns %.1f tns %.1f violating %d" $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $delay]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]] \
    [sta::endpoint_violation_count $delay]]
}

# Unconstrained endpoints
progress "unconstrained endpoints"
set report [capture_messages {check_setup -verbose -unconstrained_endpoints}]
set reported 0
set unconstrained {}
foreach line [split $report \n] {
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
    set reported $count
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend unconstrained $name
  } elseif {[string trim $line] ne ""} {
    error "check_setup: unparsed line '$line'"
  }
}
if {[llength $unconstrained] != $reported} {
  error "check_setup: $reported unconstrained endpoints reported, [llength $unconstrained] listed"
}

# check_setup also lists two kinds of endpoint that the SDC settles with a
# written reason, and those are counted apart. One has its paths from an
# asynchronous port bounded by set_max_delay with no hold check (resets, and
# scan_in in func). The other is the D input of a scan cell in shift, whose
# only paths the mode's exception cuts. At a latch D input OpenSTA returns
# the bounded path as a latch check rather than a path delay, with the
# set_max_delay as its required time; from a port without a clock nothing but
# such a bound makes a check, so that counts as settled as well.
set endpoint_pins [dict create]
foreach pin [sta::endpoints] {
  dict set endpoint_pins [get_full_name $pin] $pin
}
set open_ends {}
set settled 0
foreach name $unconstrained {
  if {![dict exists $endpoint_pins $name]} {
    error "check_setup: endpoint $name not found"
  }
  set pin [dict get $endpoint_pins $name]
  set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
  if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
    incr settled
  } elseif {[llength $ends] && [[lindex $ends 0] is_latch_check]
            && [get_property [lindex $ends 0] startpoint_clock] eq "NULL"} {
    incr settled
  } elseif {$mode eq "shift" && [get_property $pin name] eq "D"
            && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr settled
  } else {
    lappend open_ends $name
  }
}
set file [open $reports/${tag}_unconstrained.txt w]
puts $file [join $open_ends \n]
close $file
puts $summary "unconstrained [llength $open_ends] settled $settled [lindex $open_ends 0]"

# Paths across a partition edge
# Every path through a leaf pin that an edge pin drives crosses that edge:
# inside a partition for its inputs, at the top for its outputs. Their slack
# comes from the timing graph, which a -through over every edge pin would
# search again with a filter for each.
progress "boundary paths"
set receivers {}
foreach inst $partitions {
  set literal [string map {[ \\[ ] \\]} $inst]
  foreach pin [get_pins $literal/*] {
    if {[get_property $pin name] eq "clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet $literal/[get_property $pin name]]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {[llength $net] != 1 || $net eq "NULL"} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![get_property $load is_hierarchical]} {
        lappend receivers $load
      }
    }
  }
}
if {![llength $receivers]} {
  error "no leaf pin receives a partition edge pin"
}
puts $summary "boundary_receivers [llength $receivers]"
foreach {delay check} {max setup min hold} {
  set slacks {}
  foreach load $receivers {
    set slack [get_property $load slack_$delay]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      lappend slacks [list $slack $load]
    }
  }
  if {![llength $slacks]} {
    error "no $check path crosses a partition edge"
  }
  set slacks [lsort -real -index 0 $slacks]
  foreach item [lrange $slacks 0 [expr {$path_count - 1}]] {
    lassign $item slack load
    set path [sta::vertex_worst_slack_path [lindex [$load vertices] 0] $delay]
    set start [get_full_name [[$path start_path] pin]]
    puts $summary [format "boundary_%s %.1f %s -> %s" $check $slack $start [get_full_name $load]]
  }
  progress "boundary $check report"
  report_checks -through [lindex $slacks 0 1] -path_delay $delay -format full_clock_expanded \
    -fields {slew cap input_pin} -digits $digits > $reports/${tag}_boundary_$check.txt
}

# Hold inside each partition
# An endpoint counts when its worst hold path starts in the same partition.
# One whose worst path comes across the edge is in the boundary list above.
# A -from and -to over every register would search the design again with a
# filter, which takes minutes in shift.
progress "hold inside the partitions"
set inside [dict create]
foreach inst $partitions {
  dict set inside $inst [list 1e30 0 ""]
}
set endpoints [dict values $endpoint_pins]
foreach pin $endpoints {
  set name [get_full_name $pin]
  set inst [lindex [split $name /] 0]
  if {![dict exists $inside $inst]} {
    continue
  }
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    continue
  }
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] min]
  if {[string first $inst/ [get_full_name [[$path start_path] pin]]] != 0} {
    continue
  }
  lassign [dict get $inside $inst] worst violating worst_pin
  if {$slack < 0} {
    incr violating
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_pin $name
  }
  dict set inside $inst [list $worst $violating $worst_pin]
}
dict for {inst values} $inside {
  lassign $values worst violating worst_pin
  if {$worst_pin eq ""} {
    error "no hold path inside $inst"
  }
  puts $summary [format "inside_hold %s %.1f violating %d worst %s" $inst $worst $violating $worst_pin]
}

progress "reports"
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pin} -digits $digits > $reports/${tag}_hold.txt
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap input_pin} -digits $digits > $reports/${tag}_setup.txt

puts $summary "analysis_seconds [expr {[clock seconds] - $analysis_start}]"
puts $summary end
close $summary
file rename -force $reports/$tag.part $reports/$tag.txt

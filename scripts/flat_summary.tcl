# Table of the flat timing sessions, and the verdict
# tclsh scripts/flat_summary.tcl FOLDER MODES CORNERS
lassign $argv folder modes corners

set faults {}
set rows {}
set entry_rows {}
set pin_rows {}

# Shift entry report: the window, every scan enable end timed from scan_en,
# each partition's scan_en pin crossed, and the multiplexer gates
proc shift_entry_verdict {corner lines} {
  upvar faults faults entry_rows entry_rows pin_rows pin_rows
  set found [dict create]
  set groups [dict create]
  set pins {}
  set gates {}
  foreach line $lines {
    if {[regexp {^window_(max|min) (\S+) (\S+)$} $line -> delay arrival clock]} {
      dict set found window_$delay $arrival
    } elseif {[regexp {^annotation unannotated (\d+) partial (\d+)\s*(\S*)$} $line -> missing partial example]} {
      dict set found annotation [list $missing $partial $example]
    } elseif {[regexp {^netlist scan_flops (\d+) clock_gates (\d+) ends (\d+)$} $line -> flops gate_cells ends]} {
      dict set found netlist [list $flops $gate_cells $ends]
    } elseif {[regexp {^group (\S+) ends (\d+) untimed (\d+) foreign (\d+) setup (\S+) (\S*) ?hold (\S+) ?(\S*)$} $line \
                -> group count untimed foreign setup setup_pin hold hold_pin]} {
      dict set groups $group [list $count $untimed $foreign $setup $setup_pin $hold $hold_pin]
    } elseif {[regexp {^partition_pin (\S+) loads (\d+) setup (\S+) hold (\S+) arrival (\S+)$} $line \
                -> inst loads setup hold arrival]} {
      lappend pins [list $inst $loads $setup $hold $arrival]
    } elseif {[regexp {^mux_gate (\S+) (\S+) setup (\S+) hold (\S+)$} $line -> gate clock setup hold]} {
      lappend gates [list $gate $setup $hold]
    } elseif {[regexp {^(load_seconds|analysis_seconds) (\d+)$} $line -> key value]} {
      dict set found $key $value
    } elseif {[regexp {^(design|top|partition|instances|case) } $line] || $line eq "end"} {
      dict set found [lindex $line 0] 1
    } else {
      lappend faults "shift_entry $corner: unparsed line '$line'"
    }
  }
  foreach key {design top partition instances annotation load_seconds window_max window_min netlist
               analysis_seconds end} {
    if {![dict exists $found $key]} {
      lappend faults "shift_entry $corner: no '$key' line"
      return
    }
  }

  lassign [dict get $found annotation] missing partial example
  if {$missing || $partial} {
    lappend faults "shift_entry $corner: $missing unannotated and $partial partially annotated nets ($example)"
  }
  lassign [dict get $found netlist] flops gate_cells ends
  if {$ends == 0 || $ends != $flops + $gate_cells} {
    lappend faults "shift_entry $corner: $ends scan enable ends against $flops scan flops and $gate_cells clock gates"
  }
  if {[lsort [dict keys $groups]] ne {top u_part0 u_part1 u_part2 u_part3}} {
    lappend faults "shift_entry $corner: scan enable ends in [lsort [dict keys $groups]], not the top and four partitions"
  }
  set worst_setup {1e30 ""}
  set worst_hold {1e30 ""}
  set open 0
  set counted 0
  dict for {group values} $groups {
    lassign $values count untimed foreign setup setup_pin hold hold_pin
    incr counted $count
    incr open [expr {$untimed + $foreign}]
    if {$untimed || $foreign} {
      lappend faults "shift_entry $corner: $group has $untimed scan enable ends untimed and $foreign timed from elsewhere than scan_en"
    }
    if {$count == $untimed + $foreign} {
      continue
    }
    if {$setup < 0} {
      lappend faults [format "shift_entry %s: %s setup %.1f ps at %s" $corner $group $setup $setup_pin]
    }
    if {$hold < 0} {
      lappend faults [format "shift_entry %s: %s hold %.1f ps at %s" $corner $group $hold $hold_pin]
    }
    if {$setup < [lindex $worst_setup 0]} {
      set worst_setup [list $setup $group]
    }
    if {$hold < [lindex $worst_hold 0]} {
      set worst_hold [list $hold $group]
    }
  }
  if {$counted != $ends} {
    lappend faults "shift_entry $corner: $counted ends in the groups, $ends found"
  }
  if {[llength $pins] != 4} {
    lappend faults "shift_entry $corner: [llength $pins] partition scan_en pins, not 4"
  }
  foreach pin $pins {
    lassign $pin inst loads setup hold arrival
    if {!$loads || $setup eq "NaN" || $hold eq "NaN"} {
      lappend faults "shift_entry $corner: $inst/scan_en drives $loads leaf pins, not all timed from scan_en"
    }
  }
  if {[llength $gates] != 8} {
    lappend faults "shift_entry $corner: [llength $gates] multiplexer gates, not 8"
  }
  set gate_setup 1e30
  set gate_hold 1e30
  foreach gate $gates {
    lassign $gate name setup hold
    foreach slack [list $setup $hold] check {setup hold} {
      if {$slack eq "NaN"} {
        lappend faults "shift_entry $corner: $name has no gating check ($check)"
      } elseif {$slack < 0} {
        lappend faults "shift_entry $corner: $name misses its $check gating check by [expr {-$slack}] ps"
      }
    }
    if {$setup ne "NaN"} {
      set gate_setup [expr {min($gate_setup, $setup)}]
    }
    if {$hold ne "NaN"} {
      set gate_hold [expr {min($gate_hold, $hold)}]
    }
  }
  foreach pin $pins {
    lassign $pin inst loads setup hold arrival
    if {$arrival ne "NaN"} {
      set arrival [format %.1f [expr {$arrival - [dict get $found window_max]}]]
    }
    lappend pin_rows [list $corner $inst $setup $hold $arrival]
  }
  lappend entry_rows [list $corner [dict get $found window_min] [dict get $found window_max] $ends $open \
    {*}$worst_setup {*}$worst_hold $gate_setup $gate_hold \
    [expr {[dict get $found load_seconds] + [dict get $found analysis_seconds]}]]
}

foreach corner $corners {
  foreach mode $modes {
    set tag flat_${mode}_$corner
    if {![file readable $folder/$tag.txt]} {
      lappend faults "$mode $corner: the session left no report (see $folder/$tag.log)"
      continue
    }
    set file [open $folder/$tag.txt]
    set lines [split [string trim [read $file]] \n]
    close $file
    if {$mode eq "shift_entry"} {
      shift_entry_verdict $corner $lines
      continue
    }

    set found [dict create]
    set boundary {setup {} hold {}}
    set inside {}
    foreach line $lines {
      if {[regexp {^(setup|hold) wns (\S+) tns (\S+) violating (\d+)$} $line -> check wns tns count]} {
        dict set found $check [list $wns $tns $count]
      } elseif {[regexp {^annotation unannotated (\d+) partial (\d+)\s*(\S*)$} $line -> missing partial example]} {
        dict set found annotation [list $missing $partial $example]
      } elseif {[regexp {^unconstrained (\d+) settled (\d+)\s*(\S*)$} $line -> count settled example]} {
        dict set found unconstrained [list $count $example]
      } elseif {[regexp {^boundary_(setup|hold) (\S+) (.*)$} $line -> check slack route]} {
        dict lappend boundary $check [list $slack $route]
      } elseif {[regexp {^inside_hold (\S+) (\S+) violating (\d+) worst (\S+)$} $line -> inst slack count pin]} {
        lappend inside [list $inst $slack $count $pin]
      } elseif {[regexp {^(load_seconds|analysis_seconds|boundary_receivers|clock_gates_opened) (\d+)$} $line -> key value]} {
        dict set found $key $value
      } elseif {[regexp {^(design|top|partition|instances|case) } $line] || $line eq "end"} {
        dict set found [lindex $line 0] 1
      } else {
        lappend faults "$mode $corner: unparsed line '$line'"
      }
    }
    set complete 1
    foreach key {design top partition instances annotation load_seconds setup hold unconstrained boundary_receivers
                 analysis_seconds end} {
      if {![dict exists $found $key]} {
        lappend faults "$mode $corner: no '$key' line in $tag.txt"
        set complete 0
      }
    }
    foreach check {setup hold} {
      if {![llength [dict get $boundary $check]]} {
        lappend faults "$mode $corner: no $check path across a partition edge listed"
      }
    }
    if {[llength $inside] != 4} {
      lappend faults "$mode $corner: hold inside [llength $inside] partitions, not 4"
    }
    if {!$complete} {
      continue
    }

    # Verdict
    lassign [dict get $found annotation] missing partial example
    if {$missing || $partial} {
      lappend faults "$mode $corner: $missing unannotated and $partial partially annotated nets ($example)"
    }
    foreach check {setup hold} {
      lassign [dict get $found $check] wns tns count
      if {$wns < 0} {
        lappend faults [format "%s %s: %s WNS %.1f ps, TNS %.1f ps, %d endpoints" $mode $corner $check $wns $tns $count]
      }
    }
    lassign [dict get $found unconstrained] unconstrained example
    if {$unconstrained} {
      lappend faults "$mode $corner: $unconstrained unconstrained endpoints ($example)"
    }
    foreach item $inside {
      lassign $item inst slack count
      if {$slack < 0} {
        lappend faults [format "%s %s: hold inside %s %.1f ps, %d endpoints" $mode $corner $inst $slack $count]
      }
    }
    set worst_inside [lindex [lsort -real -index 1 $inside] 0]
    lappend rows [list $mode $corner {*}[dict get $found setup] {*}[dict get $found hold] \
      [lindex [dict get $boundary setup] 0 0] [lindex [dict get $boundary hold] 0 0] \
      [lindex $worst_inside 1] [lindex $worst_inside 0] $unconstrained \
      [expr {[dict get $found load_seconds] + [dict get $found analysis_seconds]}]]
  }
}

if {[llength $rows]} {
  puts [format "%-8s %-5s %9s %12s %6s %9s %12s %6s %9s %9s %9s %-17s %6s %5s" mode corner \
    "setup ps" "TNS ps" viol "hold ps" "TNS ps" viol "edge su" "edge ho" "in hold" "in partition" uncon "s"]
  foreach row $rows {
    puts [format "%-8s %-5s %9.1f %12.1f %6d %9.1f %12.1f %6d %9.1f %9.1f %9.1f %-17s %6d %5d" {*}$row]
  }
}
if {[llength $entry_rows]} {
  puts ""
  puts [format "%-11s %-5s %9s %9s %7s %5s %9s %-8s %9s %-8s %9s %9s %5s" "shift entry" corner "from ps" "to ps" ends open \
    "setup ps" group "hold ps" group "gate su" "gate ho" "s"]
  foreach row $entry_rows {
    puts [format "%-11s %-5s %9.1f %9.1f %7d %5d %9.1f %-8s %9.1f %-8s %9.1f %9.1f %5d" "" {*}$row]
  }
  puts ""
  puts "scan_en at each partition's pin, after the latest change of its window:"
  puts [format "%-5s %-18s %9s %9s %11s" corner "partition" "setup ps" "hold ps" "arrival ps"]
  foreach row $pin_rows {
    puts [format "%-5s %-18s %9s %9s %11s" {*}$row]
  }
}
foreach fault $faults {
  puts "FAIL $fault"
}
if {[llength $faults]} {
  puts "flat_timing: FAIL"
  exit 1
}
puts "flat_timing: pass"

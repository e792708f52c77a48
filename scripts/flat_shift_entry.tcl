# Flat timing of eac_top at shift entry, one corner: scan_en from its window to every scan enable
source scripts/flat_load.tcl
source flow/top/scan_enable_ends.tcl

proc format_slack {value} {
  expr {$value eq "NaN" ? $value : [format %.1f $value]}
}

set mode shift_entry
set reports $::env(EAC_REPORTS)
set tag flat_${mode}_$corner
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
# The mode's SDC moves scan_en inside the protocol's window and lets both
# taps of each group multiplexer through, so that every register path of the
# mode mixes taps that never clock one group together. Only the paths from
# scan_en and the multiplexer gates are judged here, and the other modes
# time the rest.
set analysis_start [clock seconds]
set ::clock_tree_built 1
set ::eac_flat 1
read_constraints constraints/eac_top_$mode.sdc
if {[info exists ::env(EAC_SDC_CASE)] && $::env(EAC_SDC_CASE) ne ""} {
  read_constraints $::env(EAC_SDC_CASE)
  puts $summary "case $::env(EAC_SDC_CASE)"
}
set_propagated_clock [all_clocks]

# Only endpoint searches serve here. scan_en selects the clocks ahead of the
# reference pins of the port budgets, and a search from it (-from, -through)
# did not end in 30 minutes.

# Scan enable ends
# Every SE pin of a scan flop or clock gate in the netlist must be timed
# from scan_en.
puts "flat_shift_entry: scan enable ends at [expr {[clock seconds] - $analysis_start}] s"
set ends [scan_enable_ends]
set scan_cells [llength [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*" *]]
set gate_cells [llength [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *]]
puts $summary "netlist scan_flops $scan_cells clock_gates $gate_cells ends [llength $ends]"

# The window as read, at the start of the worst path each way
foreach delay {max min} {
  set pin [lindex [worst_scan_enable_pins $ends $delay 1] 0]
  if {$pin eq ""} {
    error "no scan enable end is timed"
  }
  set start [[sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $delay] start_path]
  puts $summary [format "window_%s %.1f %s" $delay [sta::time_sta_ui [$start arrival]] [get_full_name [$start pin]]]
}

foreach line [scan_enable_groups $ends] {
  lassign $line group count untimed foreign setup setup_pin hold hold_pin
  puts $summary [format "group %s ends %d untimed %d foreign %d setup %.1f %s hold %.1f %s" \
    $group $count $untimed $foreign $setup $setup_pin $hold $hold_pin]
}
set untimed {}
foreach end $ends {
  lassign $end name group setup hold start
  if {$setup eq "" || $hold eq "" || $start ne "scan_en"} {
    lappend untimed $name
  }
}
set file [open $reports/${tag}_untimed.txt w]
puts $file [join $untimed \n]
close $file

# Partition scan_en pins
# They are hierarchical here, so each is judged at the leaf pins that it
# drives inside: timed from scan_en with finite slacks, and the latest
# arrival there is the top's part of the window.
foreach inst $partitions {
  set literal [string map {[ \\[ ] \\]} $inst]
  set net [get_nets -quiet $literal/scan_en]
  set loads {}
  if {[llength $net] == 1 && $net ne "NULL"} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {![get_property $load is_hierarchical]} {
        lappend loads $load
      }
    }
  }
  set values {NaN NaN NaN}
  foreach load $loads {
    set setup [get_property $load slack_max]
    set hold [get_property $load slack_min]
    if {![string is double -strict $setup] || abs($setup) > 1e6 || ![string is double -strict $hold] || abs($hold) > 1e6} {
      set values {NaN NaN NaN}
      break
    }
    set path [sta::vertex_worst_slack_path [lindex [$load vertices] 0] max]
    if {[get_full_name [[$path start_path] pin]] ne "scan_en"} {
      set values {NaN NaN NaN}
      break
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    lassign $values worst_setup worst_hold latest
    set values [list [expr {$worst_setup eq "NaN" ? $setup : min($worst_setup, $setup)}] \
      [expr {$worst_hold eq "NaN" ? $hold : min($worst_hold, $hold)}] \
      [expr {$latest eq "NaN" ? $arrival : max($latest, $arrival)}]]
  }
  puts $summary "partition_pin $inst loads [llength $loads] setup [format_slack [lindex $values 0]]\
 hold [format_slack [lindex $values 1]] arrival [format_slack [lindex $values 2]]"
}

# Group multiplexer gates
foreach gate [shift_mux_gates] {
  lassign $gate name clock setup hold
  puts $summary [format "mux_gate %s %s setup %s hold %s" $name [expr {$clock eq "" ? "none" : $clock}] \
    [format_slack $setup] [format_slack $hold]]
}

# Paths to the worst ends
foreach {delay check} {max setup min hold} {
  report_checks -to [worst_scan_enable_pins $ends $delay 10] -path_delay $delay -group_path_count 10 \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pin} -digits 1 > $reports/${tag}_$check.txt
}

puts $summary "analysis_seconds [expr {[clock seconds] - $analysis_start}]"
puts $summary end
close $summary
file rename -force $reports/$tag.part $reports/$tag.txt

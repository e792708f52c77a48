# eac_top scan enable tree against the shift entry window, setup at one
# corner (EAC_CORNER), from EAC_SCAN_ENABLE_INPUT to EAC_SCAN_ENABLE_OUTPUT,
# on global route estimates where the input has routes and on placement
# estimates otherwise. Each corner has a session of its own, since with both
# loaded the generated taps take the wrong corner's delays.
# The functional stages cut the paths through the enable gate, because their
# tck launch means nothing against clk. Here scan_en changes as late as 1 ns
# before tck rises, and u_part0 clocks on tap 0, about 1.06 ns after the tck
# pin at SS, so the enable tree has about 1 ns to reach that partition's
# scan_en pin, which its view times against the partition's own tree. At FF
# the delay line shrinks more than the enable tree, so the top's own clock
# gates can bind there.
# Hold is not repaired: scan_en changes no earlier than 8 ns after the edge
# it follows, several ns behind the latest tap, and the report shows it.
source flow/libs.tcl
source flow/top/settings.tcl
source flow/top/back_end.tcl
source flow/top/route_layers.tcl
source flow/checks.tcl
source flow/top/hold.tcl
source flow/top/scan_enable_ends.tcl

set input $::env(EAC_SCAN_ENABLE_INPUT)
set stage [file rootname [file tail $::env(EAC_SCAN_ENABLE_OUTPUT)]]
set corner $::env(EAC_CORNER)
read_kit_liberty [dict get {slow SS fast FF} $corner]
read_liberty $part_views/eac_part_$corner.lib
read_db $input
set routed [grt::have_routes]
set ::clock_tree_built 1
read_sdc constraints/eac_top_shift_entry.sdc
set_propagated_clock [all_clocks]

set_kit_rc
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
route_adjustments
hold_hand_built

proc estimate {} {
  if {$::routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# Slack of every scan enable end, and of the multiplexer gates, into the
# report. Returns the faults and the count of setup misses among them.
proc report_ends {out title} {
  set faults {}
  set misses 0
  set ends [scan_enable_ends]
  puts $out $title
  puts $out [format "%-8s %6s %8s %8s %10s %10s  %s" group ends untimed foreign "setup ps" "hold ps" "worst setup end"]
  foreach line [scan_enable_groups $ends] {
    lassign $line group count untimed foreign setup setup_pin hold hold_pin
    puts $out [format "%-8s %6d %8d %8d %10.1f %10.1f  %s" $group $count $untimed $foreign $setup $hold $setup_pin]
    if {$untimed || $foreign} {
      lappend faults "$group: $untimed ends untimed, $foreign timed from elsewhere than scan_en"
    }
  }
  foreach end $ends {
    if {[lindex $end 2] ne "" && [lindex $end 2] < 0} {
      incr misses
    }
  }
  foreach gate [shift_mux_gates] {
    lassign $gate name clock setup hold
    puts $out [format "%-46s %-6s %10s %10s" $name $clock [format %.1f $setup] [format %.1f $hold]]
    if {$setup eq "NaN" || $hold eq "NaN"} {
      lappend faults "$name has no gating check"
    } elseif {$setup < 0} {
      incr misses
    }
  }
  puts $out ""
  return [list $faults $misses]
}

estimate
set out [open $build/reports/scan_enable_${stage}_$corner.txt w]
puts $out "eac_top scan enable at shift entry, $corner corner, [expr {$routed ? {global route} : {placement}}] estimates, $input"
puts $out ""
lassign [report_ends $out "Before the repair:"] faults misses

# Other setup misses
# The boundary's set_max_delay bounds (resets) are the same in every mode,
# so the repair may take them too. A clocked miss that scan_en does not
# start would be an artefact of the taps that this mode mixes.
set others {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack >= 0} continue
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
  if {[get_full_name [[$path start_path] pin]] eq "scan_en"} continue
  set end [lindex [find_timing_paths -to $pin -path_delay max -group_path_count 1] 0]
  if {$end ne "" && [$end is_path_delay]} continue
  lappend others [get_full_name $pin]
}
puts $out "Setup misses outside the scan enable and the bounds: [llength $others] [lindex $others 0]"
puts $out ""
if {[llength $others]} {
  lappend faults "[llength $others] clocked setup misses not from scan_en ([lindex $others 0]), which this repair must leave alone"
}
if {[llength $faults]} {
  close $out
  error "scan_enable: [join $faults {; }]"
}
report_worst_slack -max
report_worst_slack -min

# Repair
# Every other clocked path of this mode has a tck period of 12.5 ns less the
# 4 ns spread of the taps, so the repair finds only the scan enable's and the
# bounds, which the check above holds it to.
if {$routed} {
  global_route -start_incremental
}
repair_timing -setup -setup_margin $setup_margin -skip_gate_cloning
detailed_placement
if {$routed} {
  global_route -end_incremental -congestion_report_file $build/reports/congestion_scan_enable_$corner.rpt
}
check_placement -verbose

estimate
lassign [report_ends $out "After the repair:"] faults misses
close $out
report_worst_slack -max
report_worst_slack -min
set ends [scan_enable_ends]
set paths $build/reports/scan_enable_${stage}_${corner}_paths.txt
file delete $paths
foreach delay {max min} {
  report_checks -path_delay $delay -to [worst_scan_enable_pins $ends $delay 10] -group_path_count 10 \
    -endpoint_path_count 1 -format full_clock >> $paths
}
if {[llength $faults]} {
  error "scan_enable: [join $faults {; }]"
}

# Stage checks
global_connect
check_macros
check_supplies

write_db $::env(EAC_SCAN_ENABLE_OUTPUT)

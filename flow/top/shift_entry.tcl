# Entry into and exit from scan shift on the placed top, at one corner
# (EAC_CORNER: slow or fast; EAC_SDC names another SDC). The shift SDC holds
# scan_en by case analysis, so neither the gating check on each group
# multiplexer's select nor the scan enables have anything to time there.
# constraints/eac_top_shift_entry.sdc lets scan_en move inside the protocol's
# window. The analysis fails if a multiplexer gate misses its gating check
# or has none, or if a scan enable end is not timed from scan_en.
#
# The tap nets are driven straight by the delay line, so the gating checks
# are real before the clock tree. The scan enable ends (SE pins, clock gate
# test enables, the partitions' scan_en) wait on clock nets that have no tree
# yet, and on an enable net that repair has not yet buffered, so their slack
# is reported as an estimate. The repair stages repair it
# (flow/top/scan_enable.tcl), and flat timing signs it off.
source flow/libs.tcl
source flow/top/settings.tcl
source flow/top/scan_enable_ends.tcl

set corner $::env(EAC_CORNER)
read_kit_liberty [dict get {slow SS fast FF} $corner]
read_liberty $part_views/eac_part_$corner.lib
read_db $build/3_2_dpl.odb
set sdc [expr {[info exists ::env(EAC_SDC)] ? $::env(EAC_SDC) : "constraints/eac_top_shift_entry.sdc"}]
read_sdc $sdc
set_propagated_clock [all_clocks]
set_kit_rc
estimate_parasitics -placement

set tag [file rootname [file tail $sdc]]
set out [open $build/reports/${tag}_$corner.txt w]
puts $out "eac_top at placement, $corner corner: scan_en inside its window ($sdc),"
puts $out "taps propagated through the delay line, no clock tree yet"
puts $out ""

# Gating checks on the group multiplexers
set faults {}
set gates [shift_mux_gates]
puts $out [format "%-46s %-6s %10s %10s" "multiplexer gate" clock "setup ps" "hold ps"]
foreach gate $gates {
  lassign $gate name clock setup hold
  foreach slack [list $setup $hold] check {setup hold} {
    if {$slack eq "NaN"} {
      lappend faults "$name has no gating check ($check)"
    } elseif {$slack < 0} {
      lappend faults "$name misses its $check check"
    }
  }
  puts $out [format "%-46s %-6s %10s %10s" $name $clock [format %.1f $setup] [format %.1f $hold]]
}
if {[llength $gates] != 8} {
  lappend faults "[llength $gates] multiplexer gates, not 8"
}

# Scan enable ends, an estimate
set ends [scan_enable_ends]
puts $out ""
puts $out "Scan enable ends (estimate before the clock tree and the enable tree):"
puts $out [format "%-8s %6s %8s %8s %10s %10s  %s" group ends untimed foreign "setup ps" "hold ps" "worst setup end"]
set groups [scan_enable_groups $ends]
foreach line $groups {
  lassign $line group count untimed foreign setup setup_pin hold hold_pin
  puts $out [format "%-8s %6d %8d %8d %10.1f %10.1f  %s" $group $count $untimed $foreign $setup $hold $setup_pin]
  if {$untimed || $foreign} {
    lappend faults "$group: $untimed scan enable ends untimed and $foreign timed from elsewhere than scan_en"
  }
}
if {[lsort [lmap line $groups {lindex $line 0}]] ne {top u_part0 u_part1 u_part2 u_part3}} {
  lappend faults "scan enable ends found in [lmap line $groups {lindex $line 0}], not in the top and all four partitions"
}
close $out

report_checks -path_delay min_max -to [get_pins u_test_clocks/gen_part*u_shift_mux/u_gate*/B] -group_path_count 16 \
  -format full_clock > $build/reports/${tag}_${corner}_paths.txt
set paths $build/reports/${tag}_${corner}_enables.txt
file delete $paths
foreach delay {max min} {
  report_checks -path_delay $delay -to [worst_scan_enable_pins $ends $delay 10] -group_path_count 10 \
    -endpoint_path_count 1 -format full_clock >> $paths
}

if {[llength $faults]} {
  error "shift_entry: [join $faults {; }]"
}
puts "shift_entry: every group multiplexer's select holds its window at the $corner corner, every scan enable end is timed"

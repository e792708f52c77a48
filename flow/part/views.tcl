# eac_part views for the top at one corner (EAC_CORNER: slow, typical or
# fast), from the final database. Each corner has a session of its own,
# because with several loaded every view gets the slow clock-to-output.
# The boundary SDC leaves the drivers out of the views.
source flow/libs.tcl
source flow/part/settings.tcl
source flow/view_inputs.tcl

set corner $::env(EAC_CORNER)
set source [expr {[info exists ::env(EAC_VIEW_SOURCE)] ? $::env(EAC_VIEW_SOURCE) : "6_final"}]
read_kit_liberty [dict get {slow SS typical TT fast FF} $corner]
read_db $build/$source.odb
# Parasitics: extracted once the design is routed, estimated before
if {[string match 6_* $source]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/eac_part_$corner.spef
  read_spef $build/eac_part_$corner.spef
} else {
  set_kit_rc
  estimate_parasitics -placement
}

# The SDC comes after the parasitics, because its port budgets count from
# the clock arrivals that it measures when read. Read first, it took them
# without wires, and r08's views gave clock-to-output arcs 21 to 65 ps
# shorter at SS than the same database read as the sign-off reads it.
set eac_timing_views 1
set ::clock_tree_built 1
read_sdc $sdc_func
# scan_en is freed so that the views carry its setup and hold to clk, which
# the top's shift entry analysis times. Held at 0 it had no arc. The scan
# cells' SI checks conditioned on SE high then count too, so the scan_in
# arcs take the values that apply in shift. Every other arc is unchanged.
free_scan_enable
set_propagated_clock [all_clocks]
time_view_inputs $corner

write_timing_model -library_name eac_part $build/eac_part_$corner.lib
limit_view_inputs $build/eac_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/eac_part.lef
  # The bloated obstruction ends at the highest shape on each layer, which
  # left a strip along the north edge open to the top's router at one
  # stage and used by the partition's own wires at the next. The top may
  # route over the partition only above its layers, so every obstruction
  # is widened to the whole outline.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set outline [format "RECT  0 0 %g %g ;" [expr {double([$die xMax]) / $dbu}] \
    [expr {double([$die yMax]) / $dbu}]]
  set handle [open $build/eac_part.lef r]
  set lines [split [read $handle] "\n"]
  close $handle
  set in_obs 0
  set widened 0
  set out {}
  foreach line $lines {
    if {[string trim $line] eq "OBS"} { set in_obs 1 }
    if {$in_obs && [string trim $line] eq "END"} { set in_obs 0 }
    if {$in_obs && [regexp {^(\s*)RECT\s} $line -> indent]} {
      set line "$indent$outline"
      incr widened
    }
    lappend out $line
  }
  if {$widened == 0} {
    error "views: no obstruction in the abstract"
  }
  set handle [open $build/eac_part.lef w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "views: $widened obstructions widened to the outline"
  write_verilog $build/eac_part.v
}

# Hand-off views of eac_part or eac_top from a final database, one step a session
source flow/libs.tcl
source flow/view_inputs.tcl

set level  $::env(EAC_VIEW_LEVEL)
set odb    $::env(EAC_VIEW_DB)
set out    $::env(EAC_VIEW_OUT)
set step   $::env(EAC_VIEW_STEP)
if {$level ni {eac_part eac_top}} {
  error "views: unknown level $level"
}
file mkdir $out

# Netlists, parasitics and the top's abstract
# The kit has one set of extraction rules, so there is one extraction
# corner and one SPEF, which every timing corner reads.
if {$step eq "layout"} {
  read_db $odb
  write_verilog $out/$level.v
  write_verilog -include_pwr_gnd $out/${level}_pg.v
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$level.spef

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set width [expr {double([$die dx]) / $dbu}]
  set height [expr {double([$die dy]) / $dbu}]

  if {$level eq "eac_top"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
  }

  # The partition's abstract is the one the top was built with, copied in by
  # make. It must show this database's outline and signal pins.
  set handle [open $out/$level.lef]
  set lef [read $handle]
  close $handle
  if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> lef_width lef_height]} {
    error "views: $out/$level.lef has no SIZE"
  }
  if {abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
    error "views: $out/$level.lef is $lef_width x $lef_height um, the database $width x $height um"
  }
  set lef_pins 0
  set pin ""
  foreach line [split $lef \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "PIN"} {
      set pin [lindex $words 1]
      incr lef_pins
    } elseif {$pin ne "" && [lindex $words 0] eq "USE" && [lindex $words 1] in {POWER GROUND}} {
      incr lef_pins -1
      set pin ""
    } elseif {[lindex $words 0] eq "END" && [lindex $words 1] eq $pin} {
      set pin ""
    }
  }
  set signal_bterms 0
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
      incr signal_bterms
    }
  }
  if {$lef_pins != $signal_bterms} {
    error "views: $out/$level.lef has $lef_pins signal pins, the database $signal_bterms"
  }
  puts [format "views: %s %.3f x %.3f um, %d signal pins in database and abstract" $level $width $height $signal_bterms]
  exit
}

# Timing model at one corner
# With several corners loaded every view gets the slow clock-to-output, so
# each corner has a session of its own.
set tag [dict get {slow SS typical TT fast FF} $step]
read_kit_liberty $tag
if {$level eq "eac_top"} {
  read_liberty $::env(EAC_VIEW_PART)/eac_part_$step.lib
}
read_db $odb

# Parasitics go in ahead of the SDC, as in the sign-off, because the SDC
# picks the port budgets' reference register from the clock arrivals it
# measures when it is read.
read_spef $out/$level.spef

# The model must leave the drivers out, because write_timing_model counts a
# port's driving cell into every arc and the next level times its own. The
# top's boundary SDC sets drivers in every case, so the command is stubbed
# while the SDC is read.
set eac_timing_views 1
set ::clock_tree_built 1
set drivers_left_out 0
rename ::sta::set_driving_cell ::sta::set_driving_cell_kept
proc ::sta::set_driving_cell {args} { incr ::drivers_left_out }
rename ::set_driving_cell {}
proc ::set_driving_cell {args} { incr ::drivers_left_out }
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
puts "views: $drivers_left_out set_driving_cell commands left out"
if {$level eq "eac_part"} {
  time_view_inputs $step
}

write_timing_model -library_name $level $out/${level}_$step.lib
if {$level eq "eac_part"} {
  limit_view_inputs $out/${level}_$step.lib
}

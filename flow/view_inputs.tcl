# Data input edges of eac_part's timing views
#
# write_timing_model gives each data input one setup and one hold value,
# timed with the edge that the SDC sets at that input. The views leave the
# drivers out, so without more that edge is ideal, while at the top the
# partition's first cell behind a pin slows by about 0.3 ps for each ps of
# edge (BUFx2 at SS: 29.7 ps at a 10 ps edge, 52.3 ps at 80 ps). In r22 the
# fill bus reached a partition pin with a 1.18 ns edge, which the views did
# not see and the top's repair did not mend, since the pins had no limit.
#
# So the slow view, where setup binds, is timed with view_input_edge at every
# data input, and every view limits those pins to it with max_transition,
# which the top's repair and sign-off read. A faster edge at the top then
# only makes the setup at the pin easier than the view says. The typical and
# fast views keep the ideal edge, because hold binds there and a slower edge
# would make an input's hold look easier than it is. The slow view's hold at
# the data inputs is therefore read up to about 23 ps easier than with an
# ideal edge (BUFx2 at SS, 80 ps against 10 ps).
set view_input_edge 80

# Before write_timing_model: the slow view's edge at the data inputs
proc time_view_inputs {corner} {
  global view_input_edge
  if {$corner eq "slow"} {
    set_input_transition $view_input_edge [all_inputs -no_clocks]
  }
}

# After write_timing_model: max_transition on every data input pin of the
# model. Fails when the model has no input pin to limit.
proc limit_view_inputs {lib} {
  global view_input_edge
  set clocks {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clocks [get_full_name $source]
    }
  }
  set handle [open $lib r]
  set lines [split [read $handle] "\n"]
  close $handle
  set out {}
  set pin ""
  set limited 0
  foreach line $lines {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
      set pin ""
    }
    lappend out $line
    if {$pin ne "" && $pin ni $clocks && [regexp {^(\s*)direction\s*:\s*input\s*;} $line -> indent]} {
      lappend out "${indent}max_transition : $view_input_edge;"
      incr limited
      set pin ""
    }
  }
  if {$limited == 0} {
    error "views: no data input pin to limit in $lib"
  }
  set handle [open $lib w]
  puts -nonewline $handle [join $out "\n"]
  close $handle
  puts "views: $limited data input pins of $lib limited to a $view_input_edge ps edge, clocks left out: $clocks"
}

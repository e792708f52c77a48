# Cells and nets that the resizer must leave as they are, set in every stage
# that buffers or resizes

# Whether a net is driven by a pt_in port buffer
proc pt_in_feed {net port_buffers} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] && [dict exists $port_buffers $inst]} {
      set input [[$inst findITerm A] getNet]
      foreach bterm [$input getBTerms] {
        if {[string match pt_in* [$bterm getName]]} {
          return 1
        }
      }
    }
  }
  return 0
}

proc hold_hand_built {} {
  set block [ord::get_db_block]

  # The delay line's inverter pairs are its delay. The group multiplexers
  # stay free, because the scan enable that selects them must be buffered up
  # to their pins.
  set line 0
  foreach inst [$block getInsts] {
    if {[string match u_test_clocks/u_delay_line/* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr line
    }
  }

  # The pass-through bus runs from pin to pin across the channels, where
  # there are no rows for a buffer. Its port buffers in the two end columns
  # count as part of it. The nets from the pt_in port buffers to u_part0 lie
  # in the west column and stay free for hold buffers, because the top's
  # clock reaches u_part0's pass-through flops about 70 ps after its own mean
  # arrival, from which the port budget counts.
  set port_buffers {}
  foreach bterm [$block getBTerms] {
    if {![string match pt_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        dict set port_buffers [$iterm getInst] 1
      }
    }
  }
  set nets 0
  foreach net [$block getNets] {
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} continue
    set others 0
    foreach iterm $iterms {
      if {![string match pt_* [[$iterm getMTerm] getName]] && ![dict exists $port_buffers [$iterm getInst]]} {
        incr others
      }
    }
    if {$others == 0 && ![pt_in_feed $net $port_buffers]} {
      $net setDoNotTouch 1
      incr nets
    }
  }
  # Four taps of 40 inverter pairs, and each port buffer splits its port's
  # net in two, of which the 288 u_part0 feeds stay free.
  set buffers [dict size $port_buffers]
  if {$line < 320 || $buffers ni {0 576} || $nets != 5 * 288 + $buffers / 2} {
    error "hold_hand_built: $line delay line cells and $nets pass-through nets"
  }
  puts "hold_hand_built: $line delay line cells and $nets pass-through nets left alone ([dict size $port_buffers] port buffers)"
}

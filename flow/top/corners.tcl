# Slow and fast corners in one session for the stages that repair timing,
# with the partition's view of each corner. The SRAMs have a typical view
# only, which serves both.
proc read_top_corners {} {
  global platform thresholds srams part_views
  define_corners slow fast
  # The kit's fast and slow views of a few cells disagree on their arcs
  # (HAxp5, XOR2 and XNOR2 of RVT), which is reported once a cell and is harmless.
  suppress_message STA 1111
  source $platform/liberty_suppressions.tcl
  foreach {corner tag} {slow SS fast FF} {
    foreach {short vt} $thresholds {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_2*]] 0]
      }
    }
    foreach sram $srams {
      read_liberty -corner $corner $platform/lib/NLDM/$sram.lib
    }
    read_liberty -corner $corner $part_views/eac_part_$corner.lib
  }
}

# Whether a net reaches an instance through buffers
proc leads_to {net target} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$inst eq $target} {
      return 1
    }
    if {[string match BUF* [[$inst getMaster] getName]] && [leads_to [[$inst findITerm Y] getNet] $target]} {
      return 1
    }
  }
  return 0
}

# Functional clocks with the scan enable free. The SDC holds test_mode at 0
# on its driver, which makes the scan enable a constant too. Here the case
# analysis moves down test_mode's buffer tree to every branch but the one to
# the gate that makes the scan enable, so the group multiplexers still pass
# clk and reg_clk while the scan links and the lockup latches get setup and
# hold repair. The paths through that gate are cut, because scan_en and
# test_mode are launched by tck and change only while it is stopped, which
# makes their timing against clk meaningless. The scan enable session after
# the repair and global route stages (flow/top/scan_enable.tcl) times and
# repairs them against the shift entry window instead, and flat timing's
# shift entry mode signs them off.
proc free_scan_enable {} {
  set block [ord::get_db_block]
  set enable_gate ""
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm SE] getNet]
      while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
      }
      set enable_gate $driver
      break
    }
  }
  if {$enable_gate eq ""} {
    error "free_scan_enable: no gate drives the clock gates' test enable"
  }
  set test_mode [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]
  unset_case_analysis $test_mode

  # Down test_mode's buffer tree: a branch that does not lead to the enable
  # gate is held at its input, the gate's own pin is left free.
  set held 0
  set freed 0
  set pending [list [$block findNet test_mode]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {$inst eq $enable_gate} {
        incr freed
        continue
      }
      if {[string match BUF* [[$inst getMaster] getName]] && [leads_to [[$inst findITerm Y] getNet] $enable_gate]} {
        lappend pending [[$inst findITerm Y] getNet]
        continue
      }
      set_case_analysis 0 [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      incr held
    }
  }
  if {$freed != 1} {
    error "free_scan_enable: [$enable_gate getName] is not on test_mode's buffer tree"
  }
  set_false_path -through [sta::find_pin "[$enable_gate getName]/Y"]
  puts "free_scan_enable: test_mode held at $held loads, [$enable_gate getName] left free"
}

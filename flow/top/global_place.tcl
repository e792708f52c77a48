# eac_top global placement, timing driven at the slow corner, partitions by
# their placed-view Liberty
source flow/libs.tcl
source flow/top/settings.tcl
source flow/checks.tcl
source flow/top/checks.tcl
source flow/top/hold.tcl

read_kit_liberty
read_liberty $part_views/eac_part_slow.lib
read_db $build/2_3_scan.odb
read_sdc $sdc_func

set_kit_rc
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer
hold_hand_built

# Constant partition inputs
# Synthesis drives each partition's constant inputs (bit 63 of the ray word,
# always 0) from one tie cell in the ray stepper, through a buffer each, and
# the repair leaves a constant net as it is: on r34 the net to u_part3's pin
# ran 300 um with a 0.921 ns edge against the pin's 80 ps limit. Each such
# pin gets a tie cell of its own, which placement puts beside it, and the
# buffer goes.
proc tie_partition_constants {} {
  global part_master
  set block [ord::get_db_block]
  set tied 0
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $part_master} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
      set chain {}
      set tie ""
      set feed $net
      while {[set driver [lindex [lmap it [$feed getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0]] ne ""} {
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match TIE* $master]} {
          set tie $cell
          break
        }
        if {![string match BUF* $master]} break
        lappend chain $cell
        set feed [[$cell findITerm A] getNet]
        if {$feed eq "NULL"} break
      }
      if {$tie eq "" || ([llength $chain] == 0 && [llength [$net getITerms]] == 2)} continue
      dict set ties [$tie getName] $tie
      # The buffers between the tie and the pin go where they drive this pin
      # alone; the pin's net then takes the new tie cell.
      set pin_name [[$iterm getMTerm] getName]
      foreach cell $chain {
        set output [[$cell findITerm Y] getNet]
        if {[llength [$output getITerms]] != 2} {
          error "tie_partition_constants: [$cell getName] drives more than [$inst getName]/$pin_name"
        }
      }
      $iterm disconnect
      foreach cell [lreverse $chain] {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
      }
      set name [regsub -all {\W+} "[$inst getName]_$pin_name" _]
      set new [odb::dbInst_create $block [$tie getMaster] tie_$name]
      set net [odb::dbNet_create $block tie_${name}_net]
      [lindex [lmap it [$new getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0] connect $net
      $iterm connect $net
      incr tied
    }
  }
  # A tie cell left without loads goes too.
  dict for {name tie} $ties {
    set output [[lindex [lmap it [$tie getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}] 0] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $output
    }
  }
  global_connect
  puts "global place: $tied constant partition inputs on a tie cell of their own"
}
tie_partition_constants

# Port buffers
buffer_ports

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

# Stage checks
global_connect
check_top_constrained
check_macros
check_supplies

write_db $build/3_1_gpl.odb

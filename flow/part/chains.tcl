# Scan chain stitching by location. The flops are dealt into wedges that fan
# out from the scan pins on the south edge, one wedge a chain, west to east.
# Each chain runs out along the west half of its wedge and back along the east
# half, so both of its ends lie next to its own pins. SDFH has only QN, so
# every link inverts, and the report gives each chain's parity.
source flow/libs.tcl
source flow/part/settings.tcl
source flow/checks.tcl

read_kit_liberty
read_db $build/3_2_dpl.odb
read_sdc $sdc_func
free_scan_enable

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set pi    [expr {acos(-1)}]

proc pin_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Scan flops and the pins' centre of gravity
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      error "chains: [$inst getName] is already stitched"
    }
    lappend flops $inst
  }
}
set count [llength $flops]
if {$count == 0} {
  error "chains: no scan flops"
}

set pin_x 0.0
set pin_y 0.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} {
      error "chains: no port $port"
    }
    lassign [pin_center $port] x y
    set pin_x [expr {$pin_x + $x}]
    set pin_y [expr {$pin_y + $y}]
  }
}
set pin_x [expr {$pin_x / (2 * $scan_chains)}]
set pin_y [expr {$pin_y / (2 * $scan_chains)}]

# Polar position around the pins, angle 0 pointing east
set polar {}
foreach flop $flops {
  lassign [inst_center $flop] x y
  set dx [expr {$x - $pin_x}]
  set dy [expr {$y - $pin_y}]
  lappend polar [list $flop [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
}

# Wedges, west first, with the remainder going to the first chains
set polar [lsort -real -decreasing -index 1 $polar]
set base [expr {$count / $scan_chains}]
set extra [expr {$count % $scan_chains}]
if {$base + ($extra > 0) > $scan_chain_limit} {
  error "chains: $count flops do not fit $scan_chains chains of $scan_chain_limit"
}

# Radius bands, each walked across in alternate directions
set band [expr {$scan_band * $dbu}]
proc leg {members outward} {
  global band
  set banded {}
  foreach member $members {
    lassign $member flop angle radius
    lappend banded [list $flop $angle [expr {int($radius / $band)}]]
  }
  set ordered {}
  set bands [lsort -integer -unique [lmap member $banded {lindex $member 2}]]
  if {!$outward} {
    set bands [lreverse $bands]
  }
  set westward 1
  foreach number $bands {
    set row [lsearch -all -inline -index 2 -integer $banded $number]
    set row [lsort -real -index 1 [expr {$westward ? "-increasing" : "-decreasing"}] $row]
    lappend ordered {*}[lmap member $row {lindex $member 0}]
    set westward [expr {!$westward}]
  }
  return $ordered
}

set order {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set wedge [lrange $polar $start [expr {$start + $length - 1}]]
  incr start $length
  set half [expr {$length / 2}]
  set out  [leg [lrange $wedge 0 [expr {$half - 1}]] 1]
  set back [leg [lrange $wedge $half end] 0]
  set members [concat $out $back]

  # A synchronizer's first stage must not drive scan_out, because that output
  # stays live in functional mode and would carry a metastable value off the block.
  set last [expr {[llength $members] - 1}]
  while {$last >= 0 && [regexp $sync_first_stage_pattern [[lindex $members $last] getName]]} {
    incr last -1
  }
  if {$last < 0} {
    error "chains: chain $chain holds only synchronizer first stages"
  }
  set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]
  dict set order $chain $members
}

# Nets for the links
set buffer_master [$db findMaster $scan_buffer]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set report [open $build/reports/scan_chains.txt w]
set listing [open $build/reports/scan_order.txt w]
puts $report "# eac_part scan chains, stitched by location on 3_2_dpl.odb"
puts $report "# Every link is QN to SI, so a bit shifts in inverted at each flop. The flop"
puts $report "# at position p (from 1 at scan_in) holds scan_in inverted p - 1 times, and"
puts $report "# scan_out is scan_in inverted when the length is odd."
puts $report [format "# %-5s %6s %-12s %-13s %9s %8s  %s" chain length "scan in" "scan out" inverting "wire um" "first flop, last flop"]
puts $listing "# chain position flop"

set total_wire 0.0
set tie_nets {}
dict for {chain members} $order {
  set in_port  "scan_in\[$chain\]"
  set out_port "scan_out\[$chain\]"

  # Input buffer beside the pin
  set in_net [[$block findBTerm $in_port] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block $in_port]
    [$block findBTerm $in_port] connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  lassign [pin_center $in_port] x y
  $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] [expr {max([lindex [[$block getCoreArea] ll] 1], $y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $in_net
  set link [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $link

  # Flop to flop
  set previous [pin_center $in_port]
  set wire 0.0
  foreach flop $members {
    [$flop findITerm SI] connect $link
    set here [inst_center $flop]
    set wire [expr {$wire + [distance $previous $here]}]
    set previous $here
    set link [output_net $flop QN]
  }
  set wire [expr {($wire + [distance $previous [pin_center $out_port]]) / $dbu}]
  set total_wire [expr {$total_wire + $wire}]

  # The output buffer that synthesis put on the tied-off port takes the last flop.
  set out_net [[$block findBTerm $out_port] getNet]
  set driver ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
    error "chains: $out_port has no output buffer"
  }
  set tie_net [[$driver findITerm A] getNet]
  if {$tie_net ne "NULL"} {
    lappend tie_nets $tie_net
  }
  [$driver findITerm A] disconnect
  [$driver findITerm A] connect $link

  set length [llength $members]
  puts $report [format "  %-5d %6d %-12s %-13s %9s %8.0f  %s %s" $chain $length $in_port $out_port \
    [expr {$length % 2 ? "yes" : "no"}] $wire [[lindex $members 0] getName] [[lindex $members end] getName]]
  set position 0
  foreach flop $members {
    puts $listing "$chain [incr position] [$flop getName]"
  }
}
puts $report [format "# %d flops in %d chains, %.0f um of chain wire (centre to centre)" $count $scan_chains $total_wire]
close $report
close $listing
# Tie cells left without a load
foreach net [lsort -unique $tie_nets] {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}

puts [format "chains: %d flops in %d chains of at most %d, %.0f um of chain wire" \
  $count $scan_chains [expr {$base + ($extra > 0)}] $total_wire]

# Legalize the new buffers
set_kit_rc
apply_dont_use
detailed_placement
check_placement -verbose

# Stage checks
global_connect
check_constrained
check_macros
check_supplies

write_db $build/3_3_chains.odb

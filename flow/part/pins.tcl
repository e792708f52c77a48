# Pin placement: pass-through bus on the west and east edges at the height of
# the bank block, spine ports on the south edge in the order ray, fill, pixel.
# Sourced by the floorplan stage after the bank block is placed.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# Tracks of a layer within [low, high] that keep clear of the layer's own
# power strap pairs, which the grid stage draws from the core origin.
proc free_tracks {layer low high strap_first strap_width strap_pitch} {
  global block tech dbu strap_clearance
  set tech_layer [$tech findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {[$tech_layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
  set half [expr {[$tech_layer getWidth] / 2 + round($strap_clearance * $dbu)}]
  set free {}
  foreach track $tracks {
    if {$track < $low || $track > $high} continue
    set offset [expr {($track - $strap_first) % $strap_pitch}]
    if {$offset < $strap_width + $half || $offset > $strap_pitch - $half} continue
    lappend free $track
  }
  return $free
}

# Spread pins over a list of tracks, in order
proc spread_pins {names layer edge tracks} {
  global die dbu pin_length
  set count [llength $names]
  if {$count > [llength $tracks]} {
    error "pins: $count pins for [llength $tracks] free tracks on $layer ($edge)"
  }
  set step [expr {double([llength $tracks]) / $count}]
  set width [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $dbu}]
  set depth $pin_length
  for {set i 0} {$i < $count} {incr i} {
    set track [expr {double([lindex $tracks [expr {int(($i + 0.5) * $step)}]]) / $dbu}]
    switch $edge {
      west  { set location [list [expr {$depth / 2}] $track]; set size [list $depth $width] }
      east  { set location [list [expr {double([$die xMax]) / $dbu - $depth / 2}] $track]; set size [list $depth $width] }
      south { set location [list $track [expr {$depth / 2}]]; set size [list $width $depth] }
    }
    place_pin -pin_name [lindex $names $i] -layer $layer -location $location -pin_size $size -placed_status
  }
}

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Pass-through bus
# Bit i of pt_in and of pt_out share one height, so abutting partitions meet
# straight across.
set m6_first  [expr {[$core yMin] + round($m6_offset * $dbu)}]
set bank_low  [expr {[$core yMax] - 2 * [[[ord::get_db] findMaster $sram_master] getHeight] - round($bank_gap * $dbu)}]
set pt_tracks [free_tracks $edge_pin_layer [expr {$bank_low + round(0.5 * $dbu)}] [expr {[$core yMax] - round(0.5 * $dbu)}] \
  $m6_first [expr {round((2 * $m6_width + $m6_spacing) * $dbu)}] [expr {round($m6_pitch * $dbu)}]]
spread_pins [bus pt_in 288] $edge_pin_layer west $pt_tracks
spread_pins [bus pt_out 288] $edge_pin_layer east $pt_tracks

# Spine ports, west to east, each group in its share of the south edge
set m5_first [expr {[$core xMin] + round($m5_offset * $dbu)}]
set spine_width [expr {[$core dx]}]
proc south_share {from to} {
  global core spine_width south_pin_layer m5_first m5_width m5_spacing m5_pitch dbu
  free_tracks $south_pin_layer \
    [expr {[$core xMin] + round($from * $spine_width)}] [expr {[$core xMin] + round($to * $spine_width)}] \
    $m5_first [expr {round((2 * $m5_width + $m5_spacing) * $dbu)}] [expr {round($m5_pitch * $dbu)}]
}
spread_pins [concat ray_valid ray_ready [bus ray_data 64]] $south_pin_layer south [south_share 0.03 0.30]
spread_pins {rst_n clk scan_en} $south_pin_layer south [south_share 0.31 0.35]
spread_pins [concat fill_valid fill_ready [bus fill_data 256]] $south_pin_layer south [south_share 0.36 0.76]
spread_pins [concat pix_valid pix_ready [bus pix_data 40]] $south_pin_layer south [south_share 0.78 0.91]
spread_pins [concat [bus scan_in 17] [bus scan_out 17]] $south_pin_layer south [south_share 0.92 0.98]

# Every port must have a place by now.
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {VDD VSS}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}

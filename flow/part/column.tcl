# Pass-through column: a region midway between the bank pairs, at the height
# of the bank block, for the flops that pt_in drives. Sourced by the floorplan
# stage after the bank block is placed.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# The flops that pt_in drives, found through the ports
set flops {}
foreach bterm [$block getBTerms] {
  if {![string match {pt_in*} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      lappend flops [$iterm getInst]
    }
  }
}
if {[llength $flops] != 288} {
  error "column: pt_in drives [llength $flops] flops, not 288"
}

# Column area at column_density, counted with the scan flop that each becomes
set twin [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set flop_area [expr {double([$twin getWidth]) * [$twin getHeight]}]

set west_pair_east 0
set east_pair_west [$core xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  regexp $sram_name_pattern [$inst getName] -> bank buffer
  set box [$inst getBBox]
  if {$bank == 1} { set west_pair_east [$box xMax] }
  if {$bank == 2} { set east_pair_west [$box xMin] }
}
set halo [expr {round($macro_halo * $dbu)}]
set low  [expr {[$core yMax] - 2 * [[[ord::get_db] findMaster $sram_master] getHeight] - round($bank_gap * $dbu) + $halo}]
set high [$core yMax]
set width [expr {round(288 * $flop_area / $column_density / ($high - $low))}]
set middle [expr {($west_pair_east + $east_pair_west) / 2}]

set region [odb::dbRegion_create $block pass_through]
odb::dbBox_create $region [expr {$middle - $width / 2}] $low [expr {$middle + $width / 2}] $high
set group [odb::dbGroup_create $region pass_through]
foreach flop $flops {
  $group addInst $flop
}
puts [format "column: %d flops in %.2f x %.2f um at x = %.2f um" [llength $flops] \
  [expr {double($width) / $dbu}] [expr {double($high - $low) / $dbu}] [expr {double($middle) / $dbu}]]

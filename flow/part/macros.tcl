# Bank block: eight SRAMs in two rows of four along the north edge of the core.
# Sourced by the floorplan stage once the core exists.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set site  [[[lindex [$block getRows] 0] getSite] getWidth]

set sram  [[ord::get_db] findMaster $sram_master]
set sram_width  [$sram getWidth]
set sram_height [$sram getHeight]
set channel [expr {round($channel_width * $dbu)}]

# Columns, west to east: bank 0 on the west edge, the west channel, bank 1,
# the pass-through register column, bank 2, the east channel, bank 3 on the east edge.
set west [$core xMin]
set east [expr {[$core xMax] - $sram_width}]
set column(0) $west
set column(1) [expr {$west + round(double($sram_width + $channel) / $site) * $site}]
set column(3) $east
set column(2) [expr {$west + (($east - $sram_width - $channel - $west) / $site) * $site}]

# Rows: buffer 1 against the north edge, buffer 0 below it, bank_gap apart
set row(1) [expr {[$core yMax] - $sram_height}]
set row(0) [expr {$row(1) - $sram_height - round($bank_gap * $dbu)}]

# Each SRAM's bank and buffer come from its instance name.
array unset placed
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp $sram_name_pattern $name -> bank buffer]} {
    error "macros: $name does not name its bank and buffer"
  }
  if {[info exists placed($bank,$buffer)]} {
    error "macros: $name and $placed($bank,$buffer) are both bank $bank buffer $buffer"
  }
  set placed($bank,$buffer) $name
  $inst setOrient [dict get $bank_orient $bank]
  $inst setLocation $column($bank) $row($buffer)
  $inst setPlacementStatus FIRM
}
if {[array size placed] != 8} {
  error "macros: found [array size placed] bank SRAMs, not 8"
}

# eac_part implementation settings, read by the stages and by the floorplan check

set design      eac_part
set build       build/eac_part
set sdc_func    constraints/eac_part_func.sdc

# Outline
# The core is sized from the synthesized cells (counted as scan flops), the
# SRAMs and the taps. The die keeps the aspect ratio, and the core margin is a
# multiple of both the row height and the M4 pitch, so SRAM pins land on tracks.
set utilization   0.54
set tolerance     0.02
set aspect        1.6
set core_margin   2.16
set block_grid    2.16

# Bank block
# Each bank is a column of two SRAMs, buffer 0 south and buffer 1 north.
# Banks 0 and 2 are mirrored so that their pins face the pins of banks 1 and 3
# across the west and east channels.
set sram_master   fakeram7_128x64
set channel_width 12.0
set macro_halo    1.08
set bank_orient   {0 MY 1 R0 2 MY 3 R0}
# The two SRAMs of a bank stand this far apart. Abutting, the south SRAM's
# read_data pins end on its north edge against the north SRAM's M4
# obstruction, and r06's router left 4 spacing markers there. The gap is a
# whole number of rows and M4 tracks.
set bank_gap      2.16
set sram_name_pattern {bank\D*(\d)\D.*buf\D*(\d)\D}

# Pass-through column
# The 288 pass-through flops are held to a column midway between the two bank
# pairs, at the height of the bank block, which keeps the bus off the
# channels and the gather crossbar. Its width gives the flops this density.
set column_density 0.4

# Routing
set min_layer     M2
set max_layer     M6

# Power grid, supply pins on the M6 straps
# The drop is mostly in the M2 rails and the via stacks up to M5, so the M5
# straps are dense. With both layers at 5.4 um the first routed run dropped
# 0.97% against the partition's 0.4% share. At 1.35 um global route had no
# margin left, so the straps stand every 2.16 um.
set rail_width    0.018
set rail_pitch    0.54
set m5_width      0.12
set m5_spacing    0.072
set m5_pitch      2.16
set m5_offset     0.3

# The grid's halo around an SRAM ends half a row short of the placement halo.
# Ending on a rail, it dropped that rail's via stacks along the SRAM's south
# edge, and the cells there drew their ground current along 17 um of M2 rail.
set pdn_macro_halo 0.945
set m6_width      0.288
set m6_spacing    0.096
set m6_pitch      2.7
set m6_offset     0.513

# Pins
# Pass-through pins sit on M6 between the straps, spine pins on M5.
set edge_pin_layer  M6
set south_pin_layer M5
set pin_length      0.2
set strap_clearance 0.1

# Placement
set place_density 0.62

# Port buffers stand at their pins (port_buffers.tcl). A pass-through
# buffer takes a row within this many um of its pin's height, and the
# pass-through outputs' buffers take this cell.
set pass_buffer_reach 3.0
set pass_out_buffer   BUFx4_ASAP7_75t_L

# Scan enable
# The stages that free scan_en time it against the top's budget at this pin.
# scan_en changes at least 1 ns before tck rises, and the first partition's
# group clocks about 1.06 ns after tck at SS. The top brings scan_en here
# 1,000 ps ahead of the partition's mean clock arrival, so the enable tree
# has that long to reach every SE pin and clock gate.
set scan_enable_budget 1000

proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set period [get_property [get_clocks clk] period]
  set_input_delay {*}[at_mean_arrival clk] -max [expr {$period - $::scan_enable_budget}] [get_ports scan_en]
}

# Scan chains
# Every chain lies between scan_in[i] and scan_out[i]. Within its wedge a chain
# is walked in radius bands of scan_band um.
set scan_chains       17
set scan_chain_limit  500
set scan_band         2.0
set scan_buffer       BUFx2_ASAP7_75t_L
set sync_first_stage_pattern {first_stage}

# eac_top, entry into and exit from scan shift: scan_en moves
set eac_mode shift_entry

# Test clock
# tck rises at 0 and falls at 2.5 ns as in shift, then stays low for 10 ns,
# the shortest low phase that the test protocol allows around a change of
# scan_en, so the period is 12.5 ns.
create_clock -name tck -period 12500 -waveform {0 2500} [get_ports tck]

# Group clocks, as in shift
foreach tap {1 2 3 4} {
  set tap_driver [get_pins -of_objects [get_nets [format {u_test_clocks/tap\[%d\]} $tap]] -filter "direction == output"]
  # Each tap ends a chain of inverter pairs, about 1 ns of tck delay a tap at the slow corner.
  create_generated_clock -name tap$tap -source [get_ports tck] -combinational $tap_driver
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test access
# SCAN holds test_mode high, so every group multiplexer takes a tap of tck.
# scan_en is left free: each shift multiplexer's select moves with it, as do
# every SE pin, every clock gate's test enable and each partition's scan_en.
set_case_analysis 1 [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]

# Group multiplexers
# The select must settle while both taps of its multiplexer are low, which
# the clock gating check on each multiplexer gate holds it to.
set_clock_gating_check -setup 20 -hold 20 [get_cells u_test_clocks/gen_part*u_shift_mux/u_gate*]

source [file join [file dirname [info script]] eac_top_boundary.sdc]

# scan_en window
# The protocol lets scan_en change from 5.5 ns after the fall of tck (8 ns
# after its rise) until 1 ns before the next rise (11.5 ns). The boundary
# constraints leave scan_en out of their test budget in this mode.
set_input_delay -clock tck -min 8000 [get_ports scan_en]
set_input_delay -clock tck -max 11500 [get_ports scan_en]

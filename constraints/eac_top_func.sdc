# eac_top, functional mode
set eac_mode func

# Clocks
create_clock -name clk -period 943 [get_ports clk]
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
create_clock -name tck -period 5000 [get_ports tck]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test access
# Outside the SCAN instruction the TAP holds test_mode low, so every group
# multiplexer passes its functional clock, scan_en reaches no scan cell and
# the reset synchronizers drive their domains.
set_case_analysis 0 [get_pins -of_objects [get_nets test_mode] -filter "direction == output"]

source [file join [file dirname [info script]] eac_top_boundary.sdc]

# Crossings between clk and reg_clk
# Control passes by four-phase handshakes through two-flop synchronizers and
# the data is held until the other side acknowledges, so each path only has to
# arrive within one core period; hold across the domains has no meaning.
set_max_delay 943 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Scan pins in functional mode
# With SE low the chains carry nothing, so scan_in and scan_out are taken as
# asynchronous here: each path is bounded by one test clock period and has no
# hold check.
set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 5000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# The same holds inside: test_mode at 0 makes scan_enable 0 at every
# partition's scan_en pin, so each partition scan cell selects D and its
# scan_in is captured nowhere. The partition's timing view cannot see that
# case, and its scan_in setup read -136 ps at SS at global route (r07).
# Flat timing links the partitions' netlists, where these pins are
# hierarchical and end no path, so it takes the paths through them instead.
if {[info exists ::eac_flat]} {
  set_max_delay 5000 -ignore_clock_latency -through [get_pins g_part*.u_part/scan_in*]
  set_false_path -hold -through [get_pins g_part*.u_part/scan_in*]
} else {
  set_max_delay 5000 -ignore_clock_latency -to [get_pins g_part*.u_part/scan_in*]
  set_false_path -hold -to [get_pins g_part*.u_part/scan_in*]
}

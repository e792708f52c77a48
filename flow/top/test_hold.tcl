# eac_top hold repair in a test mode on the global route, ahead of detailed
# routing, in one mode (EAC_HOLD_MODE: shift or capture) at one corner
# (EAC_CORNER), from EAC_HOLD_INPUT to EAC_HOLD_OUTPUT.
# Shift: the scan links from the top's scan_in pins and between the core and
# register trees are timed only in shift, where func's repair never sees them
# (hold -117 ps at SS in r08's first global route).
# Capture: the core and register trees run on one tap, each behind its own
# multiplexer and about 1 ns of test delay, so the crossings between them
# and the scan links near them miss hold by up to 152 ps at SS (r09's first
# global route), mostly from the derates on those unshared clock paths. In
# func the crossings have no hold check, so only capture repairs them.
# In shift every clock gate has SE at 1, which OpenSTA takes as a gate that
# passes no edge, so the gated flops (about 3,300) went untimed here while
# sign-off times them (shift hold -183.5 ps at SS in r10, from scan_in[71]
# into a gated u_regs flop). The gates are opened for the analysis.
# Each corner has a session of its own, since with both loaded the shift
# mode's generated taps took the wrong corner's delays (setup -928 ps against
# +322 ps alone).
source flow/libs.tcl
source flow/top/settings.tcl
source flow/top/back_end.tcl
source flow/top/route_layers.tcl
source flow/checks.tcl
source flow/top/checks.tcl
source flow/top/hold.tcl
source flow/top/latency.tcl

set corner $::env(EAC_CORNER)
set mode $::env(EAC_HOLD_MODE)
if {$mode ni {shift capture}} {
  error "test_hold: no hold repair in mode $mode"
}
read_kit_liberty [dict get {slow SS fast FF} $corner]
read_liberty $part_views/eac_part_$corner.lib
read_db $::env(EAC_HOLD_INPUT)
if {![grt::have_routes]} {
  error "test_hold: $::env(EAC_HOLD_INPUT) has no global routes"
}
set ::clock_tree_built 1
if {$mode eq "shift"} {
  open_clock_gates
}
read_sdc constraints/eac_top_$mode.sdc
set_propagated_clock [all_clocks]

# Port paths are left to func's repair in both modes: buffers on them here
# cost func setup (pix_ready into the line buffer SRAMs read -93.5 ps at SS
# after a capture repair that included them, against -16.3 ps before, and
# -93.3 ps again once the shift repair saw the gated flops). These exceptions
# serve this repair only; sign-off times the ports in both modes. The
# register port keeps its repair: its func budget is on reg_clk, with half
# the period to spare, and in capture its flops clock about 50 ps after the
# group's mean (reg_wdata hold -50.7 ps at SS without it). The scan pins keep
# it too, since func bounds them only by set_max_delay (scan_in[71] into
# u_regs read -183.1 ps at SS in r10's sign-off).
proc core_ports {ports} {
  lmap port $ports {expr {[regexp {^(reg|scan)_} [get_full_name $port]] ? [continue] : $port}}
}
set_false_path -hold -from [core_ports [all_inputs -no_clocks]]
set_false_path -hold -to [core_ports [all_outputs]]

set_kit_rc
apply_dont_use
set_routing_layers -signal $min_layer-$max_layer -clock $min_clock_layer-$max_layer
route_adjustments
hold_hand_built

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Hold buffers, and the changed nets routed again
global_route -start_incremental
repair_timing -hold -hold_margin [expr {$corner eq "slow" ? $test_hold_margin_slow : $hold_margin}] \
  -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_hold_${mode}_$corner.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Stage checks
global_connect
check_macros
check_supplies

write_db $::env(EAC_HOLD_OUTPUT)

# eac_top settings of the stages after scan stitching

# Clock tree
# BUFx12f throughout, on LVT like the flops, with leaves of sixteen flops
# within 30 um. Leaves of twenty within 50 um reached a 167.6 ps clock slew at
# TT once routed (r10, against 60 ps). BUFx12 delays a falling edge about
# 4 ps more than a rising one at SS, so over the 37 levels of r14 the fall
# reached the sinks 138 ps after the rise. BUFx12f halves that.
set clock_buffer           BUFx12f_ASAP7_75t_L
set clock_cluster_size     16
set clock_cluster_diameter 30
set clock_wire_layer       M5
set min_clock_layer        M4

# Leaf balance
# Each tree's leaves are brought to the arrival that this share of its sinks
# reaches, within the tolerance, with at most so many buffers a leaf. A leaf
# whose edge at SS is slower than the slew limit is split first. The target
# is the latest flop. The lockup latches are fed apart after the balance.
set leaf_fraction          1.0
set leaf_tolerance         20.0
set leaf_buffer_limit      8
set leaf_slew_limit        70.0

# Lockup latches
# A DLLx1 opens on the falling edge, and the port skew check times it there.
# Its falling edge is aimed this far past the flops' mean rising arrival at
# SS, so that it stays near their mean at TT and FF too, where the fall lags
# the rise less. The feed is taken where the fall leads the target by at
# least the feed lead, and delay buffers close the rest.
set latch_fall_offset      15.0
set latch_feed_lead        70.0
set latch_feed_tries       6

# Partition alignment
# The top's own flops are clocked as late as the partitions' port registers:
# the partition clock pin's arrival plus the partition's insertion delay,
# which its timing view gives as min_clock_tree_path and max_clock_tree_path.
# The difference is made up by a chain of delay buffers at the root of the
# top's trees, so the partition side keeps the shortest tree it can have.
set delay_buffer           BUFx2_ASAP7_75t_L
set delay_buffer_limit     60
# A pin closer than this to its target gets no delay buffer, since one
# BUFx2 after a tree buffer adds about 50 ps at SS.
set delay_min_gap          25.0

# Tree buffers along a partition's clock feed, one every so many um. The
# feeds set how late the partitions are clocked, and so how long every tree
# of the top must be. Over u_part0's 625 um a stage took about 54 ps at SS
# in LVT (a first try of r20) and takes about 39 ps in SLVT.
set part_clock_step        80.0
set part_feed_buffer       BUFx12f_ASAP7_75t_SL

# Port buffers
set port_input_buffer  BUFx2_ASAP7_75t_L
set port_output_buffer BUFx4_ASAP7_75t_L

# Timing repair
# Hold keeps 10 ps over the limit, as in the partition, since the partition
# views leave out what flat timing finds across the boundary.
set setup_margin        10
set repair_tns          100
set hold_margin         10
set hold_buffer_percent 30

# Test-mode hold at SS keeps 50 ps. Once routed, the core tree's spine wires
# came out about 45 ps faster than the register tree's buffer chain, and the
# paths between the two missed by up to 37 ps at sign-off (r14).
set test_hold_margin_slow 50

# Slew and capacitance are repaired to 70% and 80% of their limits, since
# routed slews came out up to 1.43 times the global-route estimate (r14).
set slew_margin 30
set cap_margin  20

# Routing
# M2 to M7 for signals, with a quarter of their tracks kept free in global
# route, and the clock on M4 and above. M8 and M9 carry power only.
set route_adjustment 0.25
# Detailed route stops after 16 iterations: in run r09 the marker count
# settled at iteration 8, and each later stubborn-tile iteration took the
# router to twice its memory without moving a marker.
set route_iterations [expr {[info exists ::env(EAC_ROUTE_ITERATIONS)] ? $::env(EAC_ROUTE_ITERATIONS) : 16}]

# Fill
# Plain fillers of every threshold, as in the partition
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

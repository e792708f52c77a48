# eac_part settings of the stages after scan stitching

# Clock tree
# Leaves of sixteen flops within 40 um, all on BUFx12 (LVT like the flops).
# Twenty within 50 um left a few leaves over the clock slew limit at TT.
set clock_buffer           BUFx12_ASAP7_75t_L
set clock_cluster_size     16
set clock_cluster_diameter 40
# A clock gate with at most this many flops drives one buffer for each leaf's
# worth of them in place of the builder's subtree.
set gated_leaf_limit       32
set clock_wire_layer       M5
# Gated leaf buffers and clock gates take the nearest bin of this size whose
# cells stay under this share of its area (cts.tcl, spread_clock_cells).
set spread_bin             2.16
set spread_density         0.75

# Subtree balancing
# A BUFx2 ahead of a subtree root delays it by about 19 ps at SS. The SRAMs
# stay 60 ps ahead of the flops, so that their inputs meet the 50 ps hold
# with few buffers in the channels. An SRAM's clock buffer and the wire up to
# it take about 50 ps.
set balance_buffer    BUFx2_ASAP7_75t_L
set balance_delay     19
set balance_rounds    4
set balance_sram_lead 60
set sram_buffer_delay 50
set sram_feed_reach   40
# Clock nets route on M3 to M6. Held to M4 and above, where M5 is the only
# upright layer, leaf nets in the reorder buffer and by the SRAMs detoured up
# to eight times their span at global route (r08, r12).
set min_clock_layer        M3

# Scan chain order after the tree
# On r12's tree, a window of 32 flops with a step of 2 um to another leaf and
# 10 um more to another clock gate gave 21,544 um of chain wire and 1,931 scan
# inputs short of hold, against 37,431 um and 812 walked leaf by leaf and
# 12,608 um and 3,649 as stitched. Wider windows and dearer steps gained few
# scan inputs for their wire (64, 3 and 30 um: 32,016 um and 1,478).
set restitch_window    32
set restitch_leaf_step 2
set restitch_gate_step 10

# Timing repair
# Hold keeps 10 ps over the limit, because the block's hold read 4 to 6 ps
# worse in flat timing at the top than alone.
set setup_margin        10
set repair_tns          100
set hold_margin         10
set hold_buffer_percent 30
# Slew and capacitance keep a fifth in hand before routing. r08's routed
# nets in the bank channels detoured to twice their estimate, and a NAND2x1
# estimated at 24 fF reached 54 fF against its 46 fF limit.
set repair_slew_margin  20
set repair_cap_margin   20

# Routing
# Global route keeps more of M2 and M3 free than the platform's quarter.
# With the dense M5 grid, these settings cleared the overflow after 46 extra
# iterations on r04's placement and not at all (GRT-0116) after the repair
# without the placement improver, as did a quarter on every layer. The
# clock stays on M3 and above.
set route_adjustment {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2}
# The router stops after iteration 6. In r06 no iteration after the 7th
# changed its 4 last markers, and the 56 more took half an hour; in r18 the
# 7th iteration, on 36 markers left by the 6th, was a tenth done after 7
# minutes. The ECO stage routes the markers that are left again with the nets
# that it changes. EAC_ROUTE_ITERATIONS sets another last iteration, and the
# route's stamp holds it.
set route_iterations [expr {[info exists ::env(EAC_ROUTE_ITERATIONS)] ? $::env(EAC_ROUTE_ITERATIONS) : 6}]

# Fill
# Plain fillers only, because decap cells placed after routing can break
# spacing to the wires above them. Each threshold needs its own, since a gap
# takes the implant of its neighbours.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

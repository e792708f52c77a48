# iringa-eac

iringa-eac is the equi-angular cubemap sampler of a 360-video decoder
companion chip. It takes a list of screen blocks, steps each block's rays,
fetches the 32x32-texel source tile over AXI, and has four identical sampler
partitions (`eac_part`) map each ray to a cube face, warp it into EAC texel
space, read a 2x2 footprint from double-buffered tile banks, handle footprints
that cross a cube edge with a second pass, filter bilinearly and return the
pixels in ray order. The top (`eac_top`) merges the four streams into
four-pixel words. It is built in ASAP7 at 1.06 GHz (943 ps at SS, 0.63 V,
100 C) with staggered scan shift, hardened as `eac_part` (placed four times)
and `eac_top`.

<img src="runs/images/r34_top_routed.png" width="480" alt="eac_top routed">

*`eac_top` after detailed route (run r34): the four partitions in a row
(drawn as their abstracts), the spine with its cells, its four upright SRAMs
and the bus channel above them.*

**Status: not signed off.** The delivered partition is r36's: r32's
layout (flow of commit e5cf33a) with the shorts stage of commit 3d604da
after its ECO. The top's layout is r34's (commit 500ed7b, on r32's
partition views, which r36 leaves byte for byte the same), signed off again
in r36 with the new partition GDS. Both levels were taken to GDS and
through the whole sign-off in r36. Flat timing and our own checks ran on
r32 and r34, whose netlists and signal wires r36 leaves as they were. The
figures in the table below come from those runs unless a row names another
one.

The partition (`runs/r36_part_grid_relief.rst`) gives SIGNOFF OPEN with 28
checks passing: setup, hold, data slew, capacitance, port skew, IR,
routing, DRC, LVS and every netlist check. The route's two M3 shorts to VDD
are gone: the shorts stage takes out the two VDD via stacks whose pads the
wires touched, where no wire could move (`runs/r35_part_shorts_stage.rst`
has the moves that failed). Its one open item is clock slew at TT, 78.9 ps
on 9 leaf pins of `u_reorder` against 60 ps. A fourth attempt at it, r37,
split every gated leaf wider than 30 um at the tree stage: that leaf was
cured, but the rebuilt partition came out worse after the tree (23 route
markers, hold -10.8 ps at FF, 96.5 ps on two other clock pins), so the
change was taken back and the delivered partition stays r36's
(`runs/r37_part_leaf_span.rst`).

The top (`runs/r34_top_bus_channel.rst`) carries the RTL fixes of the ray
stepper's select, the read drain's `RREADY` and the request payloads' reset
reach, and the flow times `scan_en` from its protocol window to every scan
enable. Its layout is r34's; r36 streamed its GDS again with r36's
partition GDS and ran the whole sign-off on it
(`runs/r36_part_grid_relief.rst`): SIGNOFF OPEN with 25 checks passing,
among them routing, IR, DRC, LVS, placement, macros, grid, crossings,
equivalence, the netlist checks, bench, coverage, mutants, gate-level
simulation, parasitics, corners, power and the constraint checks. It is open
on setup (-81.8 ps at SS, 193 endpoints, the fill stream's landing beat into
drop 3's head), hold (-46.9 ps in shift and capture at SS, `scan_in[73]`
into `u_regs`; -16.8 ps in func at FF, `m_axi_rvalid` into `RREADY`), data
slew (17 pins, worst `u_part3`'s `ray_data[63]` at 0.921 ns against the
view's 80 ps), port skew (56.4 ps against 47.2 ps at SS) and clock slew at
TT (165.1 ps on 21 of 4,854 pins in `u_output`'s skids), each the same
figure as r34's. Its levels check is open because the partition's own run
is OPEN. That run wrote the top's figures to `runs/signoff.csv`
(`--record`).

The top's flow has since changed at the tree and placement (r39, judged on
placement estimates with views of a placed partition, not routed): wide
clock leaves are split within the builder's 30 um diameter, each partition's
clock feed ends beside its pin, and each constant partition input gets a
tie cell beside it. On those estimates no register clock pin is over
36.7 ps (138.1 ps before), the partition clock pins read 20 to 23 ps (98 to
157 ps), and the constant `ray_data[63]` nets are gone
(`runs/r39_top_tree_leaves.rst`). The top has not been routed with them, so
the sign-off figures above are still r34's.

Flat timing of the routed top with the partitions' netlists and SPEF meets
the shift entry analysis at both corners (`u_part0`'s enable tree +6.2 ps at
SS, 35,042 ends, none untimed). It misses func setup at SS (-130.3 ps,
`m_axi_rdata` into the read master) and hold in every mode (-49.8 ps at SS,
led by the fill drop heads into `u_part3`), which the views do not show.
The top's own shift group spreads 138.2 ps at SS against 100 ps.

Open, each in `signoff/pending` with its figure and reason: the partition's
clock slew at TT; the top's items below; shift-group skew of the
top; and flat timing across the hierarchy. The test benches leave three
mutants alive, listed with their reasons in `tb/README.rst`.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Partition throughput at 1 seam in 16, fill running | >= 16 px / 17 clk | 16.000 | partition bench `workload` |
| Cluster throughput, every partition at 1 seam in 16 | >= 64 px / 17 clk | 64.000 | top bench `workload` |
| Seam rate held in the workload | 1 in 16 | 1.000 | both benches |
| Ray-to-pixel latency, no contention | <= 28 cycles | 27 | partition bench `latency` |
| Latency with a seam crossing | <= 46 cycles | 45 | partition bench `latency` |
| Core clock at SS, partition placed (ideal clocks) | 943 ps, WNS >= -47 ps before the tree | -18.3 ps | r01 |
| Core clock at SS, partition routed and extracted (sign-off) | setup >= 0 | +9.6 ps after the threshold-swap ECO (-6.8 ps before it) | r32 |
| Hold, partition, every mode, FF / TT / SS (sign-off) | >= 0 | +0.2 / +9.9 / +20.2 ps | r32 |
| Partition data slew and capacitance (sign-off) | 0.32 ns, Liberty caps | 0 pins over either | r32 |
| Partition clocks: port skew, clock slew at TT (sign-off) | 47.2 ps, 60 ps | 21.7 ps; 78.9 ps on 9 of 7,416 pins, leaf nets of `u_reorder` | r36 |
| Partition detailed route | clean | 0 shorts and 0 rule markers in sign-off's routing check, after the shorts stage took out two VDD via stacks (r32 before it: two M3 shorts to VDD) | r36 |
| Partition DRC and LVS (sign-off) | clean | DRC pass; LVS pass, 0 shorts and 0 opens (LVS traces metal and vias) | r36 |
| Static IR, partition share at workload power (sign-off, SRAM power estimated) | <= 0.4% | 0.246% on VSS, 0.179% on VDD | r36 |
| Skew within the partition's shift group | < 100 ps | 68.7 ps at SS, 50.2 ps at FF | `make shift-skew-part`, r32 |
| SLVT share, partition | <= 32% of cells | 21.06% of 56,871 cells (routed) | `make slvt-part`, r32 |
| Partition utilization | 54% | 55.3% | r01 |
| Partition outline | 1.6:1, long side east-west | 1.600:1 | r01 |
| Partition cells (estimate 25,000) | ceiling 50,000 | 44,437 after synthesis; 56,871 routed | r32 |
| Top cells of its own (estimate 14,000) | ceiling 28,000 | 20,149 placed | r03 |
| SLVT share, top | <= 32% of cells | 11.98% of 49,240 cells (routed) | `make slvt-top`, r34 |
| Floorplan: partitions in a row, channels under 10 um | 6 um channels | met, checked | r03 |
| SRAMs | 36 | 36 (8 per partition, 4 in the top) | RTL |
| Scan chains | <= 500 flops, one shift group each | partition: 17 chains of at most 437 (on r32's routed netlist 2,236 bits through all 17, 0 wrong); top: 10 chains of at most 474; all 78 shifted through from the TAP on the routed r34 with r32's routed partition, 15,282 bits, 0 wrong | `make scan-part`, `make scan-top`, r32, r34 |
| Core clock at SS, top routed and extracted (sign-off, r32 partition views) | setup >= 0 | -81.8 ps, 193 of 12,672 endpoints, the fill stream's landing beat into drop 3's head | r34 |
| Hold, top, every mode (sign-off) | >= 0 | shift and capture SS -46.9 ps (`scan_in[73]` into `u_regs`), func FF -16.8 ps (`m_axi_rvalid` into `RREADY`), capture FF -21.5 ps | r34 |
| Top detailed route and GDS | clean | 0 markers after 8 iterations | r34 |
| Top DRC and LVS (sign-off, on the GDS of `flow/top/stream.py`) | clean | DRC pass, LVS pass | r34 |
| Static IR, top share at workload power (sign-off, spine SRAMs at the specification's 3.71 mW; an estimate) | <= 2.0% | 1.80% on the worse rail, each partition at its own run's 51.44 mW (r10: VDD 1.80%, VSS 1.70%) | r14 |
| Skew within the top's shift group | < 100 ps | 138.2 ps at SS, 107.6 ps at FF | `make shift-skew-top`, r34 |
| Static IR in shift, 50% flop toggle, bumps to partition cells | < 3% per rail | VDD 1.24%, VSS 1.14% (routed top r10, partition r08; SRAMs at the specification's figures scaled to the test clock; estimates) | `make shift-ir`, `runs/ir_reports.rst` |
| Static IR at 1.25 times the workload, bumps to partition cells | < 3% per rail | VDD 2.26%, VSS 2.19% (routed top r10, partition r08; each level's cells at their sign-off workload power, SRAMs at the specification's figures; estimates) | `make flat-ir`, `runs/ir_reports.rst` |
| Flat timing across the hierarchy, every mode and the shift entry, SS and FF | slack >= 0 | shift entry met (`scan_en` to `u_part0` +6.2 ps at SS); func setup -130.3 ps at SS (`m_axi_rdata` into the read master); hold -49.8 ps at SS and -35.7 ps at FF (fill drop heads into `u_part3`), -1.0 ps inside `u_part1` at FF | `make flat-timing`, r34 |
| Four-state reset check | no unknown control output | pass, both levels | `make fourstate` |
| Top crossings and RTL match (sign-off checks) | pass | pass (r07) | r07 |

The cell estimates were off: at the reorder depth that full rate needs (48),
the partition is about 1.8 times its 25,000-cell estimate and the top about
1.4 times its 14,000. Nothing was cut or padded to meet the estimates. The die
is 730.8 x 213.8 um against the first estimate of 575 x 130 um, partly because
of the larger partition and partly because the spine SRAMs had to stand
upright (the router finds no pin access with them turned R90).

## RTL freeze

The RTL is frozen at commit 27d7d80 (`rtl/` as of that commit), the RTL of
the first full pass (r08, r09). One RTL change has followed it: commit
a927f5b gives the top's pixel port a one-word skid register, because r13 and
r14 showed `pix_ready` into the line buffer SRAMs missing setup at SS and
hold at FF on the same path (design review D12). With it the top bench
reaches lines 98.6% and branches 97.9%. Commit 794d73a then holds the fill
head beat in one copy per partition drop, because flat timing of r10 read
-254.3 ps on `fill_data` from the one shared head register (design review
D2); the top bench passes with it at lines 98.6%, branches 97.4% and
mutants 93.3% (`make bench-top`). Coverage at the freeze, from the sign-off's `coverage` check in
`make bench-part` and `make bench-top` (CI run on commit 4574885): partition
lines 100% (606 of 606) and branches 99.1% (224 of 226), top lines 98.5%
(1,208 of 1,226) and branches 97.4% (555 of 570), against 90% each, with no
exclusions; CI runs coverage and mutants on both levels on every
landing. A later RTL change needs a reason from a report, a review or a
failing test, given in its commit and in the run record that shows it.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `part/` the partition, `top/` the top, `common/` wrappers and shared blocks, `models/` behavioural SRAM models |
| `tb/` | the self-checking benches of both levels, and unit benches in `tb/unit/` |
| `model/` | the bit-exact Python reference model and the case generators |
| `tests/cases/` | generated vectors and bad inputs for the project's own checks |
| `constraints/` | SDC of each level by mode (`func`, `shift`, `capture`) |
| `flow/` | ORFS synthesis settings and the project's own Tcl stages |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interfaces, design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the machine's `signoff` command (the project's sign-off),
OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME` (`/opt/orfs/flow`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3 with numpy and pytest.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests, the unit benches, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition's flow through global
placement, `signoff run --early` on the placed partition, and the floorplan
and scan rule check, the top's synthesis with `signoff run --early` on its
netlist, and the project's own checks (four-state reset check, SLVT share,
scan shift through every partition chain), each with the bad input that it
must reject. The simulations and the flow run side by side, two jobs at
once, and the own checks follow. A clean clone of be92d84 with an empty
HOME passed in 21 minutes on 15 cores, beside the partition's detailed route.

The project's own checks stand only where `signoff` does not measure: scan
shift through every chain (`make scan-part`, `make scan-top`), the four-state
reset check (`make fourstate`), SLVT share (`make slvt-part`, `make
slvt-top`), shift-group skew (`make shift-skew-part`, `make shift-skew-top`),
flat timing across the hierarchy (`make flat-timing`), shift-mode and flat
functional IR (`make shift-ir`, `make flat-ir`), and the floorplan and scan
rules (`make check-floorplan`, `make check-floorplan-top`). Each has a
`-bad` target that must reject a kept bad input. No SDC limits the slew on
clock paths, so clock edges are judged by the sign-off's own clocks check.

`make views` writes the hand-off views of both levels to `build/views/`:
GDS, LEF, Liberty at SS, TT and FF, the netlist with and without supply
pins, SPEF and the SDC of each mode as signed off. It reads the final
databases as they stand; `VIEWS_PART_DB` and `VIEWS_TOP_DB` can name
another run's.

`make signoff` rebuilds both levels from the checkout to GDS, with the
partition's views for the top, writes the hand-off views, runs `signoff
run` on each level and then every own check, and fails unless both levels
give SIGNOFF PASS and every check passes. It takes several hours. Its
recipe calls make, so `make -n signoff` runs the sign-off of both levels
for real and empties their folders under `build/signoff/`.

Other targets: `make cases` regenerates the vectors from the model,
`make part-place` and `make part-report` build and report the placed
partition, `make PART_VIEW_SOURCE=3_3_chains top-place` places the top on
views of the stitched partition, `make scan-doc` traces the chain tables of
`doc/scan.rst` in the final netlists. `make part-shorts` runs the stage
after the partition's ECO that mends a signal wire touching a power shape,
by moving the wire or, where no move is clean, by taking out the power via
stack that it touches; the partition's final stage takes its database
(`PART_FINAL_FROM=5_3_eco` skips it).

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

<img src="runs/images/r06_part_routed.png" width="480" alt="eac_part routed">

*`eac_part` after detailed route (run r06): bank SRAMs along the north edge,
the pass-through register column between the bank pairs.*

**Status: not signed off.** Both levels are placed at 943 ps. The partition
had one whole sign-off run on a route stopped after two router iterations
(r02), which fails on that route, fast-corner hold, slew, IR and shift-group
skew. Its latest run (r06) has a lighter M5 grid with the SRAM grid halo
moved off the rails and was routed to 4 router markers, where the two SRAMs
of a bank abut. Part of the sign-off on that route passes IR (0.22% and
0.26% against the 0.4% share) and our shift-group skew check gives 94 ps,
while setup (-40.5 ps), hold (-3.7 ps), data and clock slew still fail; the
timing ECO stage that should repair them did not finish. The top's fill ready is registered and its constant AXI bits wired,
so its `rtl` and `crossings` checks pass, and its clock tree now holds the
group multiplexers and feeds the partition clocks through buffers (r07, at
global route only). Its last routed run and whole sign-off attempt (r05) are
on older partition views. `signoff/pending` lists every open item with its
figure and reason.

## Targets and results

| Target | Limit | Result | Source |
|---|---|---|---|
| Partition throughput at 1 seam in 16, fill running | >= 16 px / 17 clk | 16.000 | partition bench `workload` |
| Cluster throughput, every partition at 1 seam in 16 | >= 64 px / 17 clk | 64.000 | top bench `workload` |
| Seam rate held in the workload | 1 in 16 | 1.000 | both benches |
| Ray-to-pixel latency, no contention | <= 28 cycles | 27 | partition bench `latency` |
| Latency with a seam crossing | <= 46 cycles | 45 | partition bench `latency` |
| Core clock at SS, partition placed (ideal clocks) | 943 ps, WNS >= -47 ps before the tree | -18.3 ps | r01 |
| Core clock at SS, partition routed and extracted (sign-off) | setup >= 0 | +4.3 ps | r02 |
| Hold, partition, func at FF (sign-off) | >= 0 | -20.8 ps, 54 endpoints | r02 |
| Hold, partition, shift at SS and FF (sign-off) | >= 0 | +30.4 and +6.0 ps | r02 |
| Core clock at SS, top placed (ideal clocks, partition views) | 943 ps | +44.4 ps | r03 |
| SLVT share, top | <= 32% of cells | 18.5% | r03 |
| Floorplan: partitions in a row, channels under 10 um | 6 um channels | met, checked | r03 |
| SLVT share, partition | <= 32% of cells | 21.9% of 58,150 cells (routed) | r06, `make slvt-part` |
| Partition utilization | 54% | 55.3% | r01 |
| Partition outline | 1.6:1, long side east-west | 1.600:1 | r01 |
| Partition cells (estimate 25,000) | ceiling 50,000 | 46,251 placed | r01 |
| Top cells of its own (estimate 14,000) | ceiling 28,000 | 20,149 placed | r03 |
| SRAMs | 36 | 36 (8 per partition, 4 in the top) | RTL |
| Scan chains | <= 500 flops, one shift group each | partition: 17 chains of at most 437, shifted through on the routed netlist (r06, 0 wrong bits); top: 8 chains of at most 478 (3,824 scan flops since the fill buffer's tail register, r07), all 76 shifted through from the TAP in gate-level simulation on r07's top at global route with the routed r06 partition (33,488 scan flops, 0 wrong bits) | `make scan-part`, `make scan-top`, r05, r06, r07 |
| Partition DRC, LVS, routing | clean | 87 DRC markers, 122 LVS shorts, 1,861 router markers (unfinished route) | r02 |
| Static IR, partition share at workload power, r06 route (sign-off, SRAM power estimated) | <= 0.4% | VDD 0.22%, VSS 0.26% (r02: 0.90%, 0.97%) | r06 |
| Core clock at SS, partition routed and extracted, r06 before its ECO (sign-off) | setup >= 0 | -40.5 ps, 8 endpoints; hold at FF -3.7 ps, 12 endpoints | r06 |
| Skew within the partition's shift group, r06 route | < 100 ps | 94.3 ps at SS, 75.0 ps at FF (r02: 139 ps) | `make shift-skew-part`, r06 |
| Partition detailed route | clean | 4 router markers, all at the SRAM pair abutment (M4 spacing) | r06 |
| Static IR in shift, 50% flop toggle, bumps to partition cells | < 3% per rail | 1.17% / 1.20% (estimate: top at global route, r07; r06 partition routed) | `make shift-ir` |
| Static IR at 1.25 times the workload, bumps to partition cells | < 3% per rail | 2.15% / 2.25% (estimate: top at global route, r07; r06 partition routed, its own share 0.28% / 0.32%) | `make flat-ir` |
| Flat timing across the hierarchy, every mode, SS and FF | slack >= 0 | fails: func setup -256 ps at SS on the top's global route estimate | `make flat-timing` |
| Scan shift through all 76 chains, through the TAP | every bit | 33,488 scan flops, 0 wrong (top at global route, r07; r06 partition routed) | `make scan-top` |
| Core clock at SS, top routed and extracted (sign-off) | setup >= 0 | -234 ps, 184 endpoints (r02 partition views) | r05 |
| Hold, top, func FF / shift SS / capture SS (sign-off) | >= 0 | -28 ps / -1.09 ns / -361 ps | r05 |
| Top LVS, routing | clean | 1 short; 2 router markers | r05 |
| Top DRC (sign-off) | clean | not finished | `signoff/pending` |
| Top crossings and RTL match (sign-off checks) | pass | pass (14 of 14 crossing items; rtl, equiv, structure on the repaired top) | r07 |
| Core clock at SS, top at global route (own timing, estimated wires, r06 partition views before routing) | setup >= 0 | -56.7 ps; shift hold -75 ps, capture hold -312 ps, capture setup -643 ps | r07 |

The cell estimates were off: at the reorder depth that full rate needs (48),
the partition is about 1.8 times its 25,000-cell estimate and the top about
1.4 times its 14,000. Nothing was cut or padded to meet the estimates. The die
is 713.6 x 205.2 um against the first estimate of 575 x 130 um, partly because
of the larger partition and partly because the spine SRAMs had to stand
upright (the router finds no pin access with them turned R90).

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
must reject. It takes about 30 minutes on 15 cores.

The project's own checks stand only where `signoff` does not measure: scan
shift through every chain (`make scan-part`, `make scan-top`), the four-state
reset check (`make fourstate`), SLVT share (`make slvt-part`, `make
slvt-top`), shift-group skew (`make shift-skew-part`, `make shift-skew-top`),
flat timing across the hierarchy (`make flat-timing`), shift-mode and flat
functional IR (`make shift-ir`, `make flat-ir`), and the floorplan and scan
rules (`make check-floorplan`, `make check-floorplan-top`). Each has a
`-bad` target that must reject a kept bad input. No SDC limits the slew on
clock paths, so clock edges are judged by the sign-off's own clocks check.

`make signoff` rebuilds both levels from the checkout to GDS, with the
partition's views for the top, runs `signoff run` on each level and then
every own check, and fails unless both levels give SIGNOFF PASS and every
check passes. It takes several hours.

Other targets: `make cases` regenerates the vectors from the model,
`make part-place` and `make part-report` build and report the placed
partition, `make PART_VIEW_SOURCE=3_3_chains top-place` places the top on
views of the stitched partition, `make scan-doc` writes the chain table of
`doc/scan.rst`.

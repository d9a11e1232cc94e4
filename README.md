# ozieri-tl

ozieri-tl is the flit-mode receive transaction layer for four PCIe 6.0 x8 root
ports of a server I/O die, built in ASAP7 at 1.0 GHz. Each port is one
hardened partition, `rx_port`, placed four times in a row along the south edge
of the top level, `ozieri_tl`. A partition takes 64-byte flit beats from the
flit layer, extracts the TLPs, stores headers in two 64x256 macros and payload
in eight 128x64 two-port banks, returns flow-control credits from one shared
pool, and orders the TLPs through a pass matrix. The top arbitrates the four
ports onto two 64-byte fabric channels, routes completions through a
1,024-entry tag table, and holds the APB registers and the test clock
controller with five staggered scan shift clocks.

![rx_port routed, after the ECO of run 31](runs/rx_port_final.png)

The design is specified in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, the integration rules in `doc/integration.rst`, and the
review findings with the test that covers each in `doc/design_review.rst`.

## Status

Not signed off. The RTL is frozen at ``8a6393e`` (specification section
16), and coverage is measured in CI from then on. Three changes have come
since: ``8c540b5`` in the test clock controller (in test mode `rst_n` closes
the group gates at once), ``a5010a5``, which sets the window's sizing
parameter `WINDOW_DEPTH` to 16, its smallest allowed value, after the bench
faults that failed there were found to assume the planned depth
(`runs/rx_port_25_window_depth.rst`), and ``e03b71c`` in the fabric
arbiter, whose copies of the grant and read-slot registers serve the new
north strip (`runs/ozieri_tl_23_north_strip.rst`).

Run 25 took the partition at depth 16 (115,714 cells at synthesis, against
126,222 at 32) from synthesis to GDS with the eight banks in one column
against each side edge and an even placement. The die is 210.8 x 252.5 um
(53,221 um2, goal 56,800), and the routed layout stands at 54.56%. The
router left 194 violations after four passes in 87 minutes (run 22: 346 in
130), and LVS finds 19 shorts (run 22: 27). Its ECO was stopped for time,
so sign-off read the route stage's database: setup -14.4 ps and hold
-3.9 ps, 31 pins over the slew limit and 6 DRC markers in two judged rules.
Size, structure, antenna (the kit has no antenna rules), placement, grid,
power, parasitics and corners pass, and the shift workload's drop is
0.147%. The fabric workload's drop is 0.71% on VDD and 0.75% on VSS, at
the memory clock buffer beside the lane 3 low bank, so the banks' own
straps did not move it. The routing, clock, constraint and goal checks of
that run had not ended when the session did. The partition's earlier whole runs (run 21) and the top's (top run
18) stand in `runs/runs.rst`.

Run 26 ran the ECO stage on run 25's routed database. It moves the memory
clock buffers over a pair of M5 straps, splits the one net over the slew
limit into groups of near loads, and mends hold. Its router stopped with
DRT-1231 at flop pins of the order window in four runs of the stage and
routed through in the fifth, once the nets at the route stage's leftover
violations were cleared first. Extracted in the stage, the ECO database
reads -15.2 ps of setup, +0.6 ps of hold and no slew miss, with 29 router
violations left, against 194 (`runs/rx_port_26_routed_eco.rst`). Sign-off's
DRC finds nothing in its GDS (run 25: 6 markers), LVS finds 2 shorts,
against 19 in run 25's, the fabric workload's drop is 0.330% on VDD and
0.354% on VSS, within the 0.5% (run 25: 0.71% and 0.75%), and the
electrical check passes. Setup misses by 12.0 ps at 12 endpoints, all at
the dispatch gate enable that run 27 fixes in the tree stage, output
setup by 3.2 ps at one port, and hold is met (+0.6 ps). Run 27 moved the cause of the worst
path into the tree stage: the dispatch gates' enables are buffered per
cluster of gate copies and the memory clock buffers are placed over strap
pairs when the tree is built, which took global-route setup from -20.0 to
-12.7 ps (`runs/rx_port_27_tree_stage.rst`). Run 29 routed that flow on
run 25's placement: global routing repeated run 27's figures to the tenth
of a picosecond, and the router left 171 violations after four passes in
76 minutes, but its machine was replaced during the ECO, so it has no
sign-off figures (`runs/rx_port_29_route_repeat.rst`). The ECO now also
delays the clock of registers that still fail setup by up to three
buffers, where every path that they launch and every input keeps 10 ps
(a trial on run 29's global-route database took `dispatch_idle` from
-12.7 to +6.3 ps). Run 30 rebuilt the partition from synthesis with
this flow on a new machine and repeated run 29 exactly up to the routed
database (171 router violations in the same classes); extracted, that
database reads -22.2 ps of setup at the header ring's entries and -5.1 ps
of hold (`runs/rx_port_30_rebuild.rst`). Run 31 ran the ECO on that
database with a router that may take up to 16 passes: it left 2
violations (sign-off's routing check reads none), and sign-off's routing,
DRC, LVS, IR drop (0.334% VDD, 0.360% VSS), electrical, placement, grid,
power, parasitics and corners checks pass on the final database. Setup
misses by 2.6 ps at six gate enables fed from `disp_ready` and by 1.6 ps
at one output, hold is met, and clock slew at TT reaches 72.35 ps at 47
register clock pins against 60 ps (`runs/rx_port_31_eco_passes.rst`).

The top's north strip was rebuilt from the data flow (top runs 22 to 27):
each port's slot registers stand over its partition's dispatch pins, the
channel registers and multiplexers in a band under the fabric pins, and
the arbiter in a zone sized for its pins. Top run 27 routes globally
without overflow at placement, on the views of run 25's tree. Top run 30
(views of the routed partition) adds a buffer beside the top group gate
for every clock chain, the APB registers in a zone at the west pins, scan
segments that start on a core clock flop and partitions balanced 20 ps
ahead of the top (`runs/ozieri_tl_28_clock_causes.rst`). After its tree
the groups meet at 549.0 to 578.1 ps against 595 ps, pclk reaches its
registers within 77.6 ps, and the path-delay group passes, while setup
misses by 141.8 ps and flit-input hold by 10.1 ps (estimates). Its global
route was stopped after 15 extra iterations, and top run 32, the earlier
flow through its tree on the same views, did not converge either: the
router took the wide-wire rule off 11 of the hand-built clock nets, so the
congestion after the tree lies on their paths. Top runs 33 to 36 traced
that congestion to the trees below the arbiter's slot gates, which the
builder rooted between each port's stage and the arbiter's bits of the
slot, so that port 3's slot registers were clocked 57 ps late and took
1,418 hold buffers in its stage. Those bits now hang on copies of the
slot gates with a repeater chain per port, and top run 36, on views of
run 30's placement and tree, is the first top run since top run 18 whose
global route after the tree converges: no overflow, setup -26.5 ps and
hold -16.0 ps after repair, 4.00% hold buffers
(`runs/ozieri_tl_33_slot_bits.rst`; estimates on the tree's views). Top
run 38 reads the views of run 31's final partition and joins the slot
bits into clusters by their gaps, so the builder copies no gate: its
global route after the tree converges, with setup -47.4 ps at a tag
bank's address and hold -18.7 ps at slot registers, 3.74% hold buffers
(`runs/ozieri_tl_38_final_views.rst`, estimates). No top run has been
routed in detail since top run 18. A review of the north strip and the
clock distribution against the specification (`doc/design_review.rst`,
sections 4 and 5) lists four major cases that stay open: insertion judged
at the latest sink, the offsets that spend the top's share of the skew,
the APB clock mux leg in test mode, and the arbitration from the dispatch
pins. The top's equivalence and RTL checks pass on a placed top
(`runs/ozieri_tl_logic_checks.rst`). Every miss stands in
`signoff/pending` with its figure.

## Targets against measured results

Figures from synthesis and placement are at SS (0.63 V, 100 C) with ideal
clocks before the tree; figures after the tree rest on estimated parasitics
and on typical-only memory views, so they are estimates. Each row names the
run in `runs/runs.rst` and the commit whose RTL and flow gave the figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition placed worst setup slack (func, SS) | slack >= -50 ps at placement | -25.2 ps, TNS -1.30 ns | run 20, `0e73199` |
| Top placed worst setup slack (func, SS) | slack >= -50 ps at placement | -24.2 ps, TNS -0.05 ns, against the partition's views after its tree | top run 4, `fe24f30` |
| Named loops: window pick, pool check, bank read | met in one cycle | +2.6, +40.8, +351.0 ps (bank read an estimate) | run 15, `35ee354` |
| Cells per partition | about 26,000 planned, corrected to 130,000 at RTL freeze | 115,714 (31,354 flops) at synthesis with `WINDOW_DEPTH` 16; 126,222 at 32; 135,724 routed with buffers and ties | run 25, `a5010a5` |
| Top's own cells | about 15,000 (ceiling 30,000) | 25,089 | top run 4 synthesis, `fe24f30` |
| Die | about 570 x 220 um | 919.0 x 366.4 um, partitions 220.4 x 264.1 um with 11.6 um channels | top run 4, `fe24f30` |
| Partition outline | 54% +- 1 point, 1.2 aspect, die at most 56,800 um2 | core 208.7 x 250.3 um, die 210.8 x 252.5 um (53,221 um2), 54.56% routed | run 25, `0b5a312` |
| Partition clock insertion, skew | at most 350 ps, 80 ps | 356.8 ps, 74.3 ps (SS, routed, extracted) | run 22, `make targets` at `c437a5f` |
| Global route overflow (partition) | none | 0, with -12.7 ps of setup and -1.5 ps of hold after repair (run 25: -20.0 and -3.3 ps) | run 27, `557b63f` |
| Global route overflow (top) | none | 0 after 9 extra iterations after the tree, 1,677,124 um, on the final partition's views with the slot bits clustered by gaps (top run 38); 0 after 9 extra iterations, 1,689,027 um (top run 36, views of run 30's tree); before: 0 after four extra iterations at placement, 1,528,285 um, with the rebuilt north strip; after the tree, not converged in 15 extra iterations (top run 30) nor in about 85 minutes of diagnostic rounds (top run 32) | top run 38, `6928eba`; top run 36, `dcd777c`; top run 27, `ae199e0`; top runs 30 and 32, `9be78cc` and `b5aec55` |
| Top setup and hold after its tree | met after routing | top run 38 at global route (views of run 31's final database): setup -47.4 ps (tag bank 1 `addr_in[4]`, clock 74.5 ps early at the bank), TNS -0.19 ns, hold -18.7 ps (slot registers from the dispatch pins), 3,130 hold buffers, 3.74%; top run 36 (views of run 30's tree): -26.5 ps, hold -16.0 ps, 4.00% (estimates) | top run 38, `6928eba`; top run 36, `dcd777c` |
| `signoff run --early` on the placed database | passes | passes at both levels (lock, placement taps, constrained, sdc, exceptions) | databases of run 15 and top run 4, checked at `1b7d497` |
| Port rate, two ports at full rate | at least 99% | 99.82% at depth 16 and 32 | bench `+test=rate`, `f4da2cc` |
| Drain, four ports, fabric saturated | at least 100% | 109.16% at `WINDOW_DEPTH` 16 (108.37% at 32) | bench `+test=workload`, `f4da2cc` |
| Empty-queue latency | at most 16 cycles | 14 cycles at depth 16 and 32 | bench `+test=directed`, `f4da2cc` |
| Bench runs passing | 12 of 12 | 12 of 12 at both levels at depth 16 | `signoff run --only lock,design,bench,mutants,coverage`, `f4da2cc` |
| Gate-level bench runs | every run from every start | rx_port 24 of 24 on run 21's netlists with the `tcc` change; top 24 of 24 on top run 18's | `signoff run --only design,bench,gatesim`, `8c540b5`; top run 18 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | rx_port 29 of 30 and 17 of 20, ozieri_tl 28 of 30 and 18 of 20 | same run, `f4da2cc` |
| Coverage, lines and branches | 90% (from RTL freeze) | rx_port 100% and 99.67%, ozieri_tl 100% and 99.73% | same run, `f4da2cc` |
| Protocol models | no error, each under 5 minutes | both pass, 91 s and 262 s | `make model`, `fcb5e37` |
| Setup and hold in all modes, both corners, routed (partition) | met | setup -2.6 ps (func and capture, SS, 6 endpoints at gate enables from `disp_ready`), output setup -1.6 ps (1 endpoint), hold met, electrical passes, after run 31's ECO; run 26: setup -12.0 ps, output -3.2 ps, hold +0.6 ps | run 31 `signoff run --only corners,parasitics,slack,clocks,electrical`, flow `1b7a07a`; run 26, flow `2a7fa05` |
| Setup and hold in all modes, both corners, routed (top) | met | setup -116.9 ps (func, SS), hold -139.3 ps (func, FF), capture setup -290.3 ps; ECO off | top run 18 `signoff run --only timing,layout`, `70db582` |
| Insertion delay and skew across the hierarchy | 595 ps, 100 ps | group means at 555.1 to 577.2 ps after top run 38's tree on the final partition's views (estimate; means, not the latest sink that the limit names); 746.2 ps and 178.5 ps at SS flat and routed in top run 18 | top run 38, `6928eba`; run 22 and top run 18 |
| SLVT share, hold buffers | at most 25%, under 8% | hold buffers and delay cells after the tree: partition 6.37% (run 30), top 3.74% (top run 38, after global route); SLVT share partition 6.02%, top 7.60% (run 22 and top run 18) | run 30, `1363904`; top run 38, `6928eba`; run 22 and top run 18 `make targets`, `c437a5f` |
| Static IR drop, fabric workload | 0.5% partition, 1.9% top | partition VDD 0.334% at a leaf clock buffer (13.23, 92.07 um) and VSS 0.360% at the port clock buffer (106.16, 249.48 um), 101.74 mW (run 31); run 26: 0.330% and 0.354%, 101.58 mW, with the memory clock buffers over strap pairs (run 26; run 25: 0.71% and 0.75% at the lane 3 low bank's memory clock buffer); top VDD 3.14%, VSS 41.2% (top run 18, before the mended rail) | run 31 `signoff run --only placement,macros,grid,routing,antenna,power,ir`, flow `1b7a07a`; run 26, flow `2a7fa05`; top run 18 |
| Static IR drop, scan shift workload | 0.5% partition, 1.9% top | partition 0.147% (33.92 mW); top VDD 0.98%, VSS 8.07% (top run 18) | run 25 `rx_port_shift --only power,ir`; top run 18 |
| DRC, LVS | clean | partition: DRC and LVS clean after run 31's ECO (router 2 violations, sign-off routing none); DRC clean and 2 shorts, with 29 router violations, after run 26's ECO; 6 markers in two judged rules (M4.S.1, M4.AUX.3) on 115 of 572 windows, 19 shorts, 194 router violations after four passes (run 25), against 27 shorts and 346 violations (run 22); top: 1,028 markers in 11 judged rules, 217 shorts (top run 18) | run 31 `signoff run --only drc,lvs`, flow `1b7a07a`; run 26, flow `2a7fa05`; run 25; top run 18 |
| Scan shift through every chain | every chain passes | partition: all 16 chains pass on run 21's final netlist; top all 16 chains pass on the final netlists of both levels, 147,232 bits across every group boundary | `make scan-shift`, `70db582` |
| Four-state reset check | no control output unknown | 0 findings in 783 samples of 20 outputs (synthesized netlists) | `make xcheck`, `70db582` |

## Build and test

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench,mutants,coverage` at both levels, the flow of
`rx_port` through global placement and legalization, `signoff run --early` on
the placed partition and on the top's netlist, and the floorplan and scan
target check (`scripts/check_floorplan.tcl`) with its bad cases in
`tests/cases/`. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels |
| `make place` | `rx_port` to placement with repair |
| `make LEVEL-cts`, `LEVEL-grt`, `LEVEL-route`, `LEVEL-eco`, `LEVEL-final`, `LEVEL-gds` | one level through the clock tree, global routing, detailed routing, the hold and setup ECO on the routed database, fill and the GDS; each stage saves its database in `build/LEVEL/` |
| `make rx_port-views` | the partition's abstract and timing views for the top, from its final database or the one that `RX_PORT_VIEW_DB` names |
| `make signoff` | both levels from their sources to GDS, then `signoff run` on each level's fabric configuration, the power and drop checks of each shift configuration, flat timing, scan shift, the four-state check and the target check; every step runs even when an earlier one fails, and make fails if any did |
| `make signoff-LEVEL`, `signoff-LEVEL_shift` | one of those sign-off runs, into `build/signoff/` |
| `make early` | `signoff run --early` on every level |
| `make model` | protocol model checking with Rumur (not in CI) |
| `make scan-shift` | scan shift simulation through every chain of both levels on their final netlists, with its bad cases (not in CI) |
| `make xcheck` | four-state check on the synthesized netlists that no control output is unknown after reset, with its bad cases (not in CI) |
| `make flat-timing` | flat timing of the top with its four partitions, each mode at SS and FF, from sign-off's final netlists and parasitics |
| `make targets` | the targets that sign-off does not judge, on the final databases (`scripts/targets.tcl`) |
| `make flat-timing-cases targets-cases` | the bad cases of both scripts in `tests/cases/`, each of which must fail |
| `make pictures` | the placed top and the routed levels as pictures for `runs/` |
| `make estimated-LEVEL` | netlist and parasitics estimated from a placed level, for `make flat-timing FLAT_FROM=build/estimated` |

Build results go to `build/`, which is never committed.

## Tools

The build needs the installed tools of this machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, `jq`, and the `signoff` command, which is the project's
sign-off. `make model` also needs the Debian package `rumur`, and
`make xcheck` needs Icarus Verilog.

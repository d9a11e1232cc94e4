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

![rx_port routed after two detailed-routing passes, run 21](runs/rx_port_final.png)

The design is specified in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, the integration rules in `doc/integration.rst`, and the
review findings with the test that covers each in `doc/design_review.rst`.

## Status

Not signed off. The RTL is frozen at ``8a6393e`` (specification section
16), and coverage is measured in CI from then on. Both levels have been
taken once from synthesis through detailed routing, fill and GDS (run 21
and top run 18). This first full pass stopped the detailed router after
two passes, so the layouts are not clean (11,474 and 4,897 router
violations), and it left the ECO stage off, so hold is as the tree
stage's repair left it. The partition's whole `signoff run` ends open on
setup (-53.7 ps), hold (-53.5 ps at FF), slew, IR drop (0.72% against
0.5%), size, DRC, LVS (481 shorts) and one gate-level shift run; the
bench, coverage, mutants, equivalence, crossings, grid, placement, macros
and power pass. The top was judged in groups of checks: its crossings pass with the handshakes and resets now listed, and its 16 scan chains shift through every group boundary on the final netlists, but it ends open on setup (-116.9 ps in the arbiter's credit logic), hold (-139.3 ps at FF), slew, IR drop, LVS (217 shorts) and equivalence (the top's scan flops take their enable from a register), and its groups arrive at 616 to 632 ps against 595 ps. The partition is about five times the planned
cell count. The open items stand in `signoff/pending` and in the table
below.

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
| Cells per partition | about 26,000 (ceiling 52,000; 78,000 at synthesis) | 126,222 (33,880 flops) at synthesis; 114,940 at sign-off, buffers and ties aside | run 21, `70db582` |
| Top's own cells | about 15,000 (ceiling 30,000) | 25,089 | top run 4 synthesis, `fe24f30` |
| Die | about 570 x 220 um | 919.0 x 366.4 um, partitions 220.4 x 264.1 um with 11.6 um channels | top run 4, `fe24f30` |
| Partition outline | about 131 x 157 um at 54% | 218.2 x 261.9 um core at 50.0% (placed) | run 15, `35ee354` |
| Partition clock insertion, skew (tree only) | at most 350 ps, 80 ps | 340.4 ps, 62.0 ps (SS, slow corner alone, estimate) | run 16, `d36814a` |
| Global route overflow (partition) | none | 0, and -24.1 ps of setup after repair, -60.7 ps of hold without hold repair | run 21, `70db582` |
| Global route overflow (top) | none | 0, and -377.5 ps of setup after repair, -263.0 ps of hold without hold repair | top run 14, `540fb2a` |
| Top setup and hold after its tree | met after routing | -35.6 ps and -110.6 ps (estimates, placement parasitics) | top run 17, `2d5f585` |
| `signoff run --early` on the placed database | passes | passes at both levels (lock, placement taps, constrained, sdc, exceptions) | databases of run 15 and top run 4, checked at `1b7d497` |
| Port rate, two ports at full rate | at least 99% | 99.82% | bench `+test=rate` in CI, `1b7d497` |
| Drain, four ports, fabric saturated | at least 100% | 108.37% | bench `+test=workload` in CI, `1b7d497` |
| Empty-queue latency | at most 16 cycles | 14 cycles | bench `+test=directed` in CI, `1b7d497` |
| Bench runs passing | 12 of 12 | 12 of 12 at both levels | `signoff run --only lock,design,bench,mutants,coverage`, `2c93249` |
| Mutants caught | 26 of 30, 14 of 20 in control logic | rx_port 29 of 30 and 17 of 20, ozieri_tl 28 of 30 and 17 of 20 | same run, `2c93249` |
| Coverage, lines and branches | 90% (from RTL freeze) | rx_port 100% and 99.67%, ozieri_tl 100% and 99.73% | same run, `2c93249` |
| Protocol models | no error, each under 5 minutes | both pass, 91 s and 262 s | `make model`, `fcb5e37` |
| Setup and hold in all modes, both corners, routed (partition) | met | setup -53.7 ps (func, SS), hold -53.5 ps (func, FF), capture hold -64.0 ps; ECO off | run 21 `signoff run`, `70db582` |
| Setup and hold in all modes, both corners, routed (top) | met | setup -116.9 ps (func, SS), hold -139.3 ps (func, FF), capture setup -290.3 ps; ECO off | top run 18 `signoff run --only timing,layout`, `70db582` |
| Insertion delay and skew across the hierarchy | 595 ps, 100 ps | group means 616 to 632 ps at SS (estimate, after the tree); skew not measured | top run 17, `2d5f585` |
| SLVT share, hold buffers | at most 25%, under 8% | not measured (no level routed in detail) | |
| Static IR drop, fabric workload | 0.5% partition, 1.9% top | partition 0.72% on VDD and VSS; top: VSS 41.2%, VDD not analysed (a bump column lay beyond the die) | run 21 and top run 18 `signoff run`, `70db582` |
| Static IR drop, scan shift workload | 0.5% partition, 1.9% top | partition: no figure (the shift test fails on its final netlist); top: VDD 0.98%, VSS 8.07% (rerun with the mended bump list) | same runs |
| DRC, LVS | clean | partition: 228 markers in five judged rules (125 of 621 windows), 481 shorts, after two router passes; top: DRC had not ended at landing, 217 shorts (VDD to VSS among them) | run 21 and top run 18 `signoff run`, `70db582` |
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

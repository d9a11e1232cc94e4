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

![rx_port routed after four detailed-routing passes, run 22](runs/rx_port_final.png)

The design is specified in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, the integration rules in `doc/integration.rst`, and the
review findings with the test that covers each in `doc/design_review.rst`.

## Status

Not signed off. The RTL is frozen at ``8a6393e`` (specification section
16), and coverage is measured in CI from then on. One RTL change has come
since, ``8c540b5`` in the test clock controller, for a failing gate-level
shift test: in test mode `rst_n` now closes the group gates at once.

Both levels have been taken from synthesis through detailed routing, fill
and GDS (run 21 and top run 18), and each has a complete `signoff run`
report. The partition's run on run 21 passes 19 checks; the top's run on top
run 18 passes 19 as well (lock, size, structure, design, bench, gatesim,
coverage, placement, grid, crossings, mutants, power, macros, parasitics,
corners, exceptions, constrained, sdc, goals). Their misses (slack,
electrical, clock slew and port skew at the top, IR drop, DRC, LVS, router
violations, levels and record) stand in `signoff/pending` with their
figures. The top's equivalence and RTL checks, which failed in that run on
the stitched scan, pass on a placed top since the partition's rewired scan
inputs are declared (`runs/ozieri_tl_logic_checks.rst`).
Run 22 took the partition through
placement to GDS again: 346 router violations and 27 LVS shorts are left,
DRC passes the judged rules on the windows that it drew, sign-off reads
-37.8 ps of setup at SS and -16.4 ps of hold at FF, every electrical item
passes, and the shift workload's drop is 0.156%. Run 23 (tree and global
route only) adds flow-only hold budgets for the flit inputs and the scan
enable and a memory hold target. Top run 20, on views of run 22's final
database, reaches its groups at 582 to 596 ps after the tree and repairs
hold everywhere but at the partitions' flit inputs, which miss by up to
45.5 ps at FF from the groups' spread between corners; its global route
after repair did not end without overflow. Flat timing and the target
script have run on run 22 and top run 18 (`runs/runs.rst`, section 4). The
partition is about five times the planned cell count.
On a new machine, run 24 and top run 21 rebuilt both levels from synthesis
as far as global routing: the partition repeats run 23 exactly, and the top,
with views of run 24's tree, now routes globally without overflow after its
repair, with the flit inputs' hold at -19.6 ps after the tree (against
-45.5 ps). Neither was routed in detail this time. The sign-off command has
since gained an antenna check, which has no figure yet at either level.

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
| Partition clock insertion, skew | at most 350 ps, 80 ps | 356.8 ps, 74.3 ps (SS, routed, extracted) | run 22, `make targets` at `c437a5f` |
| Global route overflow (partition) | none | 0, and -27.9 ps of setup after repair, -13.9 ps of hold at eight memory inputs (flow hold budgets) | run 23, `c437a5f` |
| Global route overflow (top) | none | 0, also after the slew and setup repair (1,893 buffers; 1,838,157 um); -202.3 ps of setup and -69.3 ps of hold with global-route parasitics (views of the partition's tree) | top run 21, `d8f960d` |
| Top setup and hold after its tree | met after routing | -160.9 ps (path-delay group), -80.1 ps (`clk` group), hold met with 7,050 buffers but at the flit inputs, -19.6 ps (left out of repair); groups at 622.9 to 634.9 ps (estimates) | top run 21, `d8f960d` |
| `signoff run --early` on the placed database | passes | passes at both levels (lock, placement taps, constrained, sdc, exceptions) | databases of run 15 and top run 4, checked at `1b7d497` |
| Port rate, two ports at full rate | at least 99% | 99.82% | bench `+test=rate` in CI, `1b7d497` |
| Drain, four ports, fabric saturated | at least 100% | 108.37% | bench `+test=workload` in CI, `1b7d497` |
| Empty-queue latency | at most 16 cycles | 14 cycles | bench `+test=directed` in CI, `1b7d497` |
| Bench runs passing | 12 of 12 | 12 of 12 at both levels | `signoff run --only lock,design,bench,mutants,coverage`, `2c93249` |
| Gate-level bench runs | every run from every start | rx_port 24 of 24 on run 21's netlists with the `tcc` change; top 24 of 24 on top run 18's | `signoff run --only design,bench,gatesim`, `8c540b5`; top run 18 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | rx_port 29 of 30 and 17 of 20, ozieri_tl 28 of 30 and 17 of 20 | same run, `2c93249` |
| Coverage, lines and branches | 90% (from RTL freeze) | rx_port 100% and 99.67%, ozieri_tl 100% and 99.73% | same run, `2c93249` |
| Protocol models | no error, each under 5 minutes | both pass, 91 s and 262 s | `make model`, `fcb5e37` |
| Setup and hold in all modes, both corners, routed (partition) | met | setup -37.8 ps (func, SS, 344 endpoints), hold -16.4 ps (func, FF, 82 endpoints), capture hold -35.4 ps; ECO off | run 22 `signoff run --only slack,electrical,clocks`, `036f103` |
| Setup and hold in all modes, both corners, routed (top) | met | setup -116.9 ps (func, SS), hold -139.3 ps (func, FF), capture setup -290.3 ps; ECO off | top run 18 `signoff run --only timing,layout`, `70db582` |
| Insertion delay and skew across the hierarchy | 595 ps, 100 ps | 746.2 ps and 178.5 ps at SS (flat, routed); group means 582 to 596 ps after top run 20's tree (estimate) | run 22 and top run 18 `make flat-timing`, `c437a5f`; top run 20 |
| SLVT share, hold buffers | at most 25%, under 8% | partition 6.02% and 3.96%, top 7.60% and 0% | run 22 and top run 18 `make targets`, `c437a5f` |
| Static IR drop, fabric workload | 0.5% partition, 1.9% top | partition 0.72% on VDD and VSS; top VDD 3.14%, VSS 41.2% (the first row above the partitions, joined to the grid from top run 19 on, not yet analysed) | run 21 `signoff run`; top run 18 `signoff run` at `0509d95` |
| Static IR drop, scan shift workload | 0.5% partition, 1.9% top | partition 0.156% (35.84 mW); top VDD 0.98%, VSS 8.07% (same row) | run 22 `rx_port_shift --only power,ir` at `4b92c3b`; top run 18 |
| DRC, LVS | clean | partition: no marker in the judged rules on 125 of 621 windows, 27 shorts, 346 router violations after four passes (run 22), against 228 markers and 481 shorts (run 21); top: 1,028 markers in 11 judged rules on 681 of 3,404 windows, 217 shorts (VDD to VSS among them) | run 22 `--only drc,lvs,routing`, `036f103`; run 21 and top run 18 `signoff run` |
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

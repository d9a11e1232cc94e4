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

![rx_port after global placement](runs/rx_port_placed.png)

The design is specified in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, the integration rules in `doc/integration.rst`, and the
review findings with the test that covers each in `doc/design_review.rst`.

## Status

Not signed off. Both levels are synthesized at full size; `rx_port` is placed,
and the top is floorplanned with its power grid. The partition is about five
times the planned cell count, so the outline, the die and placed timing are
not yet at the specification's targets. The open items stand in
`signoff/pending` and in the table below.

## Targets against measured results

Figures from synthesis and placement are at SS (0.63 V, 100 C) with ideal
clocks before the tree. Each row names the commit whose RTL and flow gave
the figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, placed worst setup slack (func, SS) | 1.0 GHz, slack >= -50 ps at placement | -25.7 ps, TNS -2.5 ns | runs/runs.rst run 12, `d4812ad` |
| Cells per partition | about 26,000 (ceiling 52,000; 78,000 at synthesis) | 123,797 (33,091 flops) | CI synthesis, `273192e` |
| Top's own cells | about 15,000 (ceiling 30,000) | 25,067 | CI synthesis, `273192e` |
| Partition outline | about 131 x 157 um at 54% | 229 x 274 um at 48.9% (placed) | runs/runs.rst run 3, RTL before `62d2cff` |
| Port rate, two ports at full rate | at least 99% | 99.89% | bench `+test=rate`, `273192e` |
| Drain, four ports, fabric saturated | at least 100% | 108.84% | bench `+test=workload`, `d4812ad` |
| Empty-queue latency | at most 16 cycles | 14 cycles | bench `+test=directed`, `273192e` |
| Bench runs passing | 12 of 12 | 12 of 12 | `signoff run --only bench`, `171e204` |
| Protocol models | no error, each under 5 minutes | both pass, 89 s and 126 s | `make model`, `033e7f5` |
| Setup and hold in all modes, both corners | met | not measured (no clock tree yet) | |
| Insertion delay, skew | 350/595 ps, 80/100 ps | not measured | |
| SLVT share, hold buffers | at most 25%, under 8% | not measured | |
| Static IR drop | 0.5% partition, 1.9% top | not measured | |
| DRC, LVS | clean | not measured | |

## Build and test

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench` at both levels, the flow of
`rx_port` through global placement and legalization, `signoff run --early` on
the placed partition and on the top's netlist, and the floorplan and scan
target check (`scripts/check_floorplan.tcl`) with its bad cases in
`tests/cases/`. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels |
| `make place` | `rx_port` to placement with repair |
| `make rx_port-views` | the partition's abstract and timing views for the top |
| `make early` | `signoff run --early` on every level |
| `make model` | protocol model checking with Rumur (not in CI) |
| `make scan-shift` | scan shift simulation through every chain of both levels on their final netlists, with its bad cases (not in CI) |
| `make xcheck` | four-state check on the synthesized netlists that no control output is unknown after reset, with its bad cases (not in CI) |
| `make flat-timing` | flat timing of the top with its four partitions, each mode at SS and FF, from sign-off's final netlists and parasitics |
| `make targets` | the targets that sign-off does not judge, on the final databases (`scripts/targets.tcl`) |
| `make flat-timing-cases targets-cases` | the bad cases of both scripts in `tests/cases/`, each of which must fail |
| `make estimated-LEVEL` | netlist and parasitics estimated from a placed level, for `make flat-timing FLAT_FROM=build/estimated` |

Build results go to `build/`, which is never committed.

## Tools

The build needs the installed tools of this machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, `jq`, and the `signoff` command, which is the project's
sign-off. `make model` also needs the Debian package `rumur`, and
`make xcheck` needs Icarus Verilog.

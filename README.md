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

The design is specified in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, and the integration rules in `doc/integration.rst`.

## Status

Not signed off. See the table of targets below and `signoff/pending`.

## Targets against measured results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock | 1.0 GHz | not yet measured | |

## Build and test

The test command, which CI runs, is:

    make ci

It runs `signoff run --only lock,design,bench` at both levels, the flow of
`rx_port` through global placement, `signoff run --early` on every level, and
the floorplan and scan target check. Other targets:

| Target | What it does |
|---|---|
| `make synth` | synthesis of both levels |
| `make place` | both levels to detailed placement |
| `make early` | `signoff run --early` on every level |
| `make model` | protocol model checking with Rumur (not in CI) |

## Tools

The build needs the installed tools of this machine: Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, `jq`, and the `signoff` command, which
is the project's sign-off. `make model` also needs the Debian package `rumur`.

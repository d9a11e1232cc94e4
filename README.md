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

![rx_port routed, after the ECO of run 33](runs/rx_port_final.png)

![ozieri_tl routed in detail, top run 47, before its ECO](runs/ozieri_tl_47_routed.png)

The design is specified in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, the integration rules in `doc/integration.rst`, and the
review findings with the test that covers each in `doc/design_review.rst`.

## Status

The partition `rx_port` is signed off: a whole `signoff run
signoff/rx_port.toml --record` on run 34's final database, at ``057fa1b``,
ended in SIGNOFF PASS (28 groups passed, none pending;
`runs/rx_port_34_signoff.txt`, figures in `runs/signoff.csv`). make rebuilds run 34 from the
committed files (`runs/rx_port_34_trim.rst`, section 3).

The top `ozieri_tl` is not signed off. No top layout of the current RTL
has reached a final database. The last top layout that did is top run 18,
whose sign-off run is recorded at ``0509d95``; its RTL is older than every
mend in the table below, and it carries none of them. The newest top run,
47 (``66255b9``, views of the rebuilt run 34's final database), converged
in global routing with no overflow and its groups at 563.3 to 596.4 ps,
left 288 violations after the router's four passes, and read setup -53.9
ps and hold -11.9 ps extracted before its ECO. The ECO's edits took setup
to +0.5 ps unrouted; its reroute met DRT-1231 in its third pass, started
again, and had not ended when the session stopped, so top run 47 has no
final database (`runs/ozieri_tl_47_driver_copies.rst`). Every miss stands
in `signoff/pending` with its figure, and every run in `runs/runs.rst`.

The RTL is frozen at ``8a6393e`` (specification section 16), and coverage
is measured in CI from then on. Changes since then: ``8c540b5`` (test clock
controller), ``a5010a5`` (`WINDOW_DEPTH` 16), ``e03b71c`` (fabric arbiter
copies for the north strip), and these mends, each with the test that
failed before it and still runs in the bench or the constraints:

| Change | Commits | Test that failed before |
|---|---|---|
| Fabric credits lent only for waiting TLPs (`disp_need_*` outputs), and ahead of traffic up to two a class while the last spare credit stays free | ``9dc62bd``, ``806bc6f`` | `+test=ring` (lend sequence), `+test=directed` (two reads within 16 cycles), lending model |
| `cfg_hdr_cap` shared out as fixed class caps | ``6338b2a`` | `+test=directed,hdr_cap` |
| Credits returned in the documented cycles | ``dd166f2`` | `+test=lanes,credit_cycles` |
| No shift pulse after the edge that samples the fall of `scan_en` | ``74932cd`` | `+test=shift` |
| Functional checks quiet in test mode until the next functional reset | ``20a2a60`` | `+test=shift` (no `$assertoff`) |
| Status snapshot held still while the APB side samples it | ``3f43682`` | `+test=core_reset` (`snapshot_still`) |
| `disp_ready` budget from its register: 300 ps top, 520 ps partition | ``9ea9dc6`` | constraints |
| `scan_en` pin timed in shift and capture (window 100 to 500 ps) | ``c5d35fd`` | constraints |
| Ahead lending from a registered `cfg_enable`, spare flags prepared without the lend, tag bank busy from a one-hot register | ``a81d96e``, ``12c8c10``, ``2f93dc1`` | placement timing; assertions `ahead_lend_follows_enable` and `busy_is_write_bank` |

The partition's signed-off layout carries every mend that touches it. The
top's share of the credit lending, the `scan_en` fall, the status snapshot
and the `scan_en` pin's timing is in its RTL and constraints and passes
the bench and `signoff run --early`, but is in no finished top layout.

The bench's twelve runs, coverage and mutants pass at both levels on this
RTL (`make ci`). The credit rules were reviewed against the specification
in `doc/design_review.rst`, section 6; the review's open cases on the top's
clock distribution (sections 4 and 5) stand.

Two scripts serve only databases built before the partition's clock pin
was narrowed to one track: `scripts/clock_pin.tcl` gives such a partition
the pin that the floorplan now places, and `scripts/top_abstract.tcl`
carries a placed top onto a new partition abstract. They carried run 19
and top run 14 at ``7522e15``. Neither make nor CI runs them, and the
current flow needs neither.

## Targets against measured results

Figures from synthesis and placement are at SS (0.63 V, 100 C) with ideal
clocks before the tree; figures after the tree rest on estimated parasitics
and on typical-only memory views, so they are estimates. Each row names the
run in `runs/runs.rst` and the commit whose RTL and flow gave the figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 28 groups passed, none pending; top: no final database of the current RTL, no run (top run 18's, of older RTL, failed) | run 34 whole `signoff run --record` at `057fa1b`; top run 18 at `0509d95` |
| Partition placed worst setup slack (func, SS) | slack >= -50 ps at placement | -23.5 ps, TNS -1.78 ns | run 33, `4541522` |
| Top placed worst setup slack (func, SS) | slack >= -50 ps at placement | -7.1 ps, TNS -0.016 ns (`chan_hdr[453]`, on the slow view of the placed partition, whose clocks are ideal like the top's) | top run 47, `66255b9` |
| Named loops: window pick, pool check, bank read | met in one cycle | +65.1, +35.8, +232.3 ps at placement (bank read an estimate) | run 33, `4541522` |
| Cells per partition | about 26,000 planned, corrected to 130,000 at RTL freeze | 117,110 (31,329 flops) at synthesis | run 33, `4541522` |
| Top's own cells | about 15,000 (ceiling 30,000) | 32,424 at synthesis, 28,055 without buffers and ties (sign-off's size check passes) | top run 39, `28568d9` |
| Die | about 570 x 220 um | 919.0 x 366.4 um, partitions 220.4 x 264.1 um with 11.6 um channels | top run 4, `fe24f30` |
| Partition outline | 54% +- 1 point, 1.2 aspect, die at most 56,800 um2 | core 208.7 x 250.3 um, die 210.8 x 252.5 um (53,221 um2), 54.56% routed | run 25, `0b5a312` |
| Partition clock insertion, skew | at most 350 ps, 80 ps | 356.8 ps, 74.3 ps (SS, routed, extracted; latest sink); mean insertion 261.2 ps in run 34's slow view | run 22, `make targets` at `c437a5f`; run 34, `057fa1b` |
| Global route overflow (partition) | none | 0 after 3 extra iterations; setup -2.9 ps, hold -5.2 ps before the ECO | run 33, `4541522` |
| Global route overflow (top) | none | 0 after extra iterations, after the tree and again after the group balance, 1,569,842 um | top run 47, `66255b9` |
| Setup and hold in all modes, both corners, routed (partition) | met | setup +3.3 ps, hold +3.9 ps; slack 54 of 54 items pass in a whole sign-off run | run 34 whole `signoff run --record` at `057fa1b` |
| Setup and hold in all modes, both corners, routed (top) | met | not met: top run 47 after global routing setup -25.4 ps, hold -0.3 ps (estimates); routed and extracted before its ECO setup -53.9 ps (TNS -1.06 ns), hold -11.9 ps (TNS -0.043 ns), func at SS and FF in the flow; the ECO's edits reached +0.5 ps setup unrouted and its reroute did not end. Sign-off figures only from top run 18 (older RTL, no ECO): setup -116.9 ps, hold -139.3 ps, capture setup -290.3 ps | top run 47, `66255b9`; top run 18 `signoff run --only timing,layout`, `70db582` |
| Insertion delay and skew across the hierarchy | 595 ps, 100 ps (latest sink, SS) | group means 563.3 to 596.4 ps on top run 47's global routes after the group balance (estimates; means, not the latest sink, which the flow does not report); 746.2 ps and 178.5 ps at SS, flat and routed, in top run 18 | top run 47, `66255b9`; run 22 and top run 18 |
| `signoff run --early` on the placed database | passes | passes at both levels (lock, placement taps, constrained, sdc, exceptions) | `make ci` |
| Port rate, two ports at full rate | at least 99% | 100% | bench `+test=rate`, `fb03c31` |
| Drain, four ports, fabric saturated | at least 100% | 109.05% | bench `+test=workload`, `fb03c31` |
| Empty-queue latency | at most 16 cycles | 14 cycles for a single TLP; a second TLP of a class at an idle port 12 to 16 | bench `+test=directed`, `fb03c31` |
| Bench runs passing | 12 of 12 | 12 of 12 at both levels | `make ci` |
| Gate-level bench runs | every run from every start | partition 24 of 24 on run 34's final netlist; top 24 of 24 on top run 18's (older RTL) | run 34 whole sign-off run at `057fa1b`; top run 18 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | rx_port 29 of 30 and 17 of 20, ozieri_tl 28 of 30 and 18 of 20 | `signoff run --only mutants`, `4a6b5fd` and `2f93dc1` |
| Coverage, lines and branches | 90% (from RTL freeze) | rx_port 100% and 99.52%, ozieri_tl 100% and 99.62% | `signoff run --only coverage`, `d49c31e` and `2f93dc1` |
| Protocol models | no error, each under 5 minutes | ordering, window_pipe and lending pass in 106, 89 and 163 s (3 threads) | `make model`, `2f93dc1` |
| SLVT share, hold buffers | at most 25%, under 8% | hold buffers and delay cells after the tree: partition 6.03%, top 4.38%; SLVT share partition 6.02%, top 7.60% | run 33 and its rebuild, `4541522`; top run 47, `66255b9`; SLVT share run 22 and top run 18, `make targets` at `c437a5f` |
| Static IR drop, fabric workload | 0.5% partition, 1.9% top | partition VDD 0.341%, VSS 0.323% (103.1 mW); top not met: VDD 3.14%, VSS 41.2% in top run 18, whose row rail reached the grid only between the partitions (the grid since top run 19 joins it; no drop run on it) | run 34 whole `signoff run --record` at `057fa1b`; top run 18 |
| Static IR drop, scan shift workload | 0.5% partition, 1.9% top | partition 0.147% (33.92 mW); top VDD 0.98%, VSS 8.07% (top run 18, same rail) | run 25 `rx_port_shift --only power,ir`; top run 18 |
| DRC, LVS | clean | partition: DRC and LVS pass; top: 1,028 markers in 11 judged rules and 217 shorts in top run 18, whose router stopped after two passes | run 34 whole `signoff run --record` at `057fa1b`; top run 18 |
| Scan shift through every chain | every chain passes | partition: all 16 chains pass on run 21's final netlist; top: all 16 chains pass on the final netlists of both levels, 147,232 bits across every group boundary (top run 18) | `make scan-shift`, `70db582` |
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
| `make LEVEL-cts`, `LEVEL-grt`, `LEVEL-route`, `LEVEL-eco`, `LEVEL-trim`, `LEVEL-final`, `LEVEL-gds` | one level through the clock tree, global routing, detailed routing, the hold and setup ECO on the routed database, the flavour trim of the worst paths, fill and the GDS; each stage saves its database in `build/LEVEL/` |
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

The partition's detailed route needs more memory than any other step: its
first pass on eight threads grew past 49 GB, where the out-of-memory killer
stopped it on a machine of 48 GB with no swap, and it went on past 52 GB
once a 32 GB swap file was added. Run it alone, on a machine with swap or
more memory than that.

## Tools

The build needs the installed tools of this machine: Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, the ASAP7 platform of OpenROAD-flow-scripts
in `$FLOW_HOME`, `jq`, and the `signoff` command, which is the project's
sign-off. `make model` also needs the Debian package `rumur`, and
`make xcheck` needs Icarus Verilog.

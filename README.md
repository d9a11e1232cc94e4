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

![ozieri_tl routed in detail, top run 46, before its ECO](runs/ozieri_tl_46_routed.png)

The design is specified in `doc/specification.rst`, its ports and registers in
`doc/interface.rst`, the integration rules in `doc/integration.rst`, and the
review findings with the test that covers each in `doc/design_review.rst`.

## Status

The partition `rx_port` is signed off: a whole `signoff run
signoff/rx_port.toml --record` on run 34's final database, at ``057fa1b``,
ended in SIGNOFF PASS (28 groups passed; `runs/rx_port_34_signoff.txt`,
figures in `runs/signoff.csv`). The top `ozieri_tl` is not signed off.
The RTL is frozen at ``8a6393e`` (specification section 16), and coverage is measured in CI from then on. Changes since then:
``8c540b5`` (test clock controller), ``a5010a5`` (`WINDOW_DEPTH` 16),
``e03b71c`` (fabric arbiter copies for the north strip), and a set of
fixes that followed a fault report on ``74b3c8b``:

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
| Ahead lending from a registered `cfg_enable`, spare flags prepared without the lend, tag bank busy from a one-hot register | ``a81d96e``, ``12c8c10``, ``2f93dc1`` | placement timing (top run 39, -201.6 ps); assertions `ahead_lend_follows_enable` and `busy_is_write_bank` |

The bench's twelve runs, coverage and mutants pass at both levels on the
mended RTL (CI dry run of ``2f93dc1`` on four cores, 2,342 s; of
``fb03c31``, 1,305 s). The new credit rules were
reviewed against the specification in `doc/design_review.rst`, section 6.

Run 33 rebuilt the partition on the committed RTL and flow of
``4541522``, with each clock gate copy's group bounded to 30 um. After its
ECO the router leaves no violation, and the slowest register clock pin at
SS is 65.9 ps, against 101.8 ps in run 32 (`runs/rx_port_33_bounded_gates.rst`).
Partial sign-off runs on its final database pass DRC, LVS, placement,
macros, grid, routing, power, IR drop, electrical, corners and
parasitics. Slack misses setup by 0.7 ps at one window register and meets
hold by 3.9 ps and output setup. The clocks run had not ended when the
session ended. Run 32, the
previous build, passes the same layout checks and electrical, corners,
parasitics, sdc, constrained and exceptions, and misses setup by 5.3 ps
and output setup by 7.7 ps (`runs/rx_port_32_credit_fixes.rst`).
Run 34 is run 33 with the trim stage after the ECO, which swaps twelve
cells on the worst paths to a faster flavour on the extracted ECO
database: setup +3.3 ps and hold +3.9 ps at SS in the stage, and every
slack item passed in a whole sign-off run that was stopped after its slack
check (`runs/rx_port_34_trim.rst`). That build went with its machine. On a
new machine the partition was built again from the committed files of
``c67a831`` through its detailed route, which gave run 33's figures again:
global route setup -2.9 ps and hold -5.2 ps, and 50,520, 9,429, 6,668 and
219 violations after the router's four passes. Its ECO, trim and fill
then gave run 34's figures again as well (ECO setup -0.7 ps, the same 12
trim swaps, setup +3.3 ps and hold +3.9 ps on the final database;
`runs/rx_port_34_trim.rst`, section 3). A whole sign-off run with `--record` on
that final database, at ``057fa1b``, passed every group in 4 h 22 min on
seven jobs: slack 54 of 54 items (setup +3.3 ps, hold +3.9 ps), clocks 15
of 15 (register clock slew at most 53.95 ps at TT against 60, port skew
18.9 ps at SS against 50), IR drop 0.341% VDD and 0.323% VSS against
0.5%, DRC, LVS, routing, gate-level simulation, mutants and the rest
(`runs/rx_port_34_signoff.txt`). An earlier run of the same configuration had passed 23 groups when it was
stopped with its session, before the rest had ended.

Top runs 40 to 42 rebuilt the top on RTL that registers `cfg_enable` in
the fabric arbiter and the tag bank busy flags (``c3070b0``), with views of
run 32's final partition. Top run 42 (``2b425fe``) places at -15.4 ps
(was -201.6 ps in top run 39), balances its groups at 554.4 to 574.8 ps
and converges in global routing after 4 extra iterations, with setup
-40.8 ps and hold -21.0 ps there, once new cells inside a fence join its
group (`runs/ozieri_tl_42_fence_joins.rst`). Top run 43 (``68d281d``,
views of run 34) balances the clock groups again on the global routes,
which takes hold there to -1.3 ps; setup misses by 105.2 ps at the
enables of port 3's far slot bit gate copies, whose clock comes 136 ps
ahead of the top's registers (`runs/ozieri_tl_43_group_balance.rst`). Its
detailed route ended with its machine. Top run 45 (``72d1291``) placed
at -7.1 ps with the flow writing the placed partition's view, and built
its tree on views of the rebuilt partition's ECO-stage route database:
the slot bit gate copies that drive their registers without a tree
(``906b3c8``) took port 3's far copy's enable from -105.2 ps to -0.65 ps
after global routing, where setup misses by 23.3 ps and hold by 17.1 ps
with no overflow. Its detailed route, the first since top run 18, left
232 violations after four passes; extracted, setup misses by 51.0 ps and
hold by 20.7 ps. Its ECO stopped at its first step, for a scan control
that the top's constraints left without a value, and its extraction lost
the wires of 108 balance nets named after their buffers; ``b547e53``
mends both, and the next top run starts from placement
(`runs/ozieri_tl_45_direct_slot_bits.rst`). Top run 46 (``67c0a30``,
views of run 34's final database) starts from placement with those
mends and splits the tree's long clock leaves (``67c0a30``): extracted
after its detailed route (220 violations left), no net lost its
parasitics, the slowest register clock pin reads 57.9 ps at SS (216.8 ps
in top run 45), setup misses by 56.7 ps and hold by 20.9 ps, and the
ECO's repairs reach +0.2 ps and +5.5 ps unrouted. Its groups come out 40
to 50 ps later than top run 45's (602.2 to 642.2 ps on the global routes,
estimates), over the 595 ps insertion limit. The ECO's reroute met DRT-1231
in its third pass (8,768 and 1,044 violations after the first two) and
started again, and had not ended at this writing, so the top has no final database
(`runs/ozieri_tl_46_leaf_split.rst`). The design review's open
cases on the top's clock distribution (sections 4 and 5) stand. Every miss stands in
`signoff/pending` with its figure, and every run in `runs/runs.rst`.

## Targets against measured results

Figures from synthesis and placement are at SS (0.63 V, 100 C) with ideal
clocks before the tree; figures after the tree rest on estimated parasitics
and on typical-only memory views, so they are estimates. Each row names the
run in `runs/runs.rst` and the commit whose RTL and flow gave the figure.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS at both levels | partition: SIGNOFF PASS, 28 groups passed, none pending; top: no final database yet, no run | run 34 whole `signoff run --record` at `057fa1b` |
| Partition placed worst setup slack (func, SS) | slack >= -50 ps at placement | -23.5 ps, TNS -1.78 ns | run 33, `4541522` |
| Top placed worst setup slack (func, SS) | slack >= -50 ps at placement | -7.1 ps, TNS -0.02 ns (`chan_hdr[453]`, slow view of the placed partition, whose clocks are ideal like the top's; top run 45 with the flow writing the view, top run 44 with it written by hand); top run 43: -92.2 ps, TNS -5.28 ns (`u_port3/disp_valid`, views of run 34's final database, whose arcs carry the partition's 261 ps of insertion) | top run 45, `72d1291`; top run 44, `c67a831`; top run 43, `68d281d` |
| Named loops: window pick, pool check, bank read | met in one cycle | +65.1, +35.8, +232.3 ps at placement (bank read an estimate) | run 33, `4541522` |
| Cells per partition | about 26,000 planned, corrected to 130,000 at RTL freeze | 117,110 (31,329 flops) at synthesis of the committed RTL; 115,714 before the credit fixes | run 33, `4541522` |
| Top's own cells | about 15,000 (ceiling 30,000) | 32,424 at synthesis, 28,055 without buffers and ties (sign-off's size check passes) | top run 39, `28568d9` |
| Die | about 570 x 220 um | 919.0 x 366.4 um, partitions 220.4 x 264.1 um with 11.6 um channels | top run 4, `fe24f30` |
| Partition outline | 54% +- 1 point, 1.2 aspect, die at most 56,800 um2 | core 208.7 x 250.3 um, die 210.8 x 252.5 um (53,221 um2), 54.56% routed | run 25, `0b5a312` |
| Partition clock insertion, skew | at most 350 ps, 80 ps | 356.8 ps, 74.3 ps (SS, routed, extracted) | run 22, `make targets` at `c437a5f` |
| Global route overflow (partition) | none | 0 after 3 extra iterations, setup -0.5 ps and hold -21.7 ps before the ECO; run 27: -12.7 ps, -1.5 ps | run 32, `475e43a`; run 27, `557b63f` |
| Global route overflow (top) | none | 0 after 4 and then 3 extra iterations, 1,573,954 um (top run 46, views of run 34's final database); 0 after 3 extra iterations after the tree and again after the group balance, 1,574,271 um (top run 45, views of the rebuilt run 34's ECO-stage route database); 0 after 3 extra iterations after the tree and again after the group balance, 1,576,978 um (top run 43, views of run 34's final database); 0 after 9 extra iterations after the tree, 1,677,124 um, on the final partition's views with the slot bits clustered by gaps (top run 38); 0 after 9 extra iterations, 1,689,027 um (top run 36, views of run 30's tree); before: 0 after four extra iterations at placement, 1,528,285 um, with the rebuilt north strip; after the tree, not converged in 15 extra iterations (top run 30) nor in about 85 minutes of diagnostic rounds (top run 32) | top run 46, `67c0a30`; top run 45, `72d1291`; top run 43, `68d281d`; top run 38, `6928eba`; top run 36, `dcd777c`; top run 27, `ae199e0`; top runs 30 and 32, `9be78cc` and `b5aec55` |
| Top setup and hold after its tree | met after routing | top run 46: at global route setup -56.4 ps (`chan_hdr[312]`), hold -3.0 ps (estimates); routed and extracted before the ECO setup -56.7 ps (TNS -0.13 ns), hold -20.9 ps (TNS -1.90 ns); ECO repairs +0.2 ps and +5.5 ps unrouted, reroute not ended; top run 45 at global route (views of the rebuilt run 34's ECO-stage route database): setup -23.3 ps (`chan_hdr[485]`; port 3's far slot bit copy's enable -0.65 ps), hold -17.1 ps (a slot register's scan input), TNS -0.12 ns and -0.075 ns (estimates); its detailed route left 232 violations, and its ECO had not ended; top run 43 at global route (views of run 34's final database): setup -105.2 ps (enables of port 3's far slot bit gate copies; 34 endpoints fail), hold -1.3 ps (estimates); top run 39 after the tree (views of run 32's tree): setup -115.5 ps (`chan_data[927]`), hold -10.3 ps (port 3 flit inputs), global route not converged; top run 38 at global route (views of run 31's final database): setup -47.4 ps, hold -18.7 ps, 3.74% hold buffers (estimates) | top run 46, `67c0a30`; top run 45, `72d1291`; top run 43, `68d281d`; top run 39, `28568d9`; top run 38, `6928eba` |
| `signoff run --early` on the placed database | passes | passes at both levels (lock, placement taps, constrained, sdc, exceptions) | databases of run 15 and top run 4, checked at `1b7d497` |
| Port rate, two ports at full rate | at least 99% | 100% | bench `+test=rate`, `fb03c31` |
| Drain, four ports, fabric saturated | at least 100% | 109.05% | bench `+test=workload`, `fb03c31` |
| Empty-queue latency | at most 16 cycles | 14 cycles for a single TLP; a second TLP of a class at an idle port 12 to 16 | bench `+test=directed`, `fb03c31` |
| Bench runs passing | 12 of 12 | 12 of 12 at both levels | CI dry run of `fb03c31` |
| Gate-level bench runs | every run from every start | rx_port 24 of 24 on run 21's netlists with the `tcc` change; top 24 of 24 on top run 18's | `signoff run --only design,bench,gatesim`, `8c540b5`; top run 18 |
| Mutants caught | 26 of 30, 14 of 20 in control logic | rx_port 29 of 30 and 17 of 20, ozieri_tl 28 of 30 and 18 of 20 | `signoff run --only mutants`, `4a6b5fd` and `2f93dc1` |
| Coverage, lines and branches | 90% (from RTL freeze) | rx_port 100% and 99.52%, ozieri_tl 100% and 99.62% | `signoff run --only coverage`, `d49c31e` and `2f93dc1` |
| Protocol models | no error, each under 5 minutes | ordering, window_pipe and lending pass in 106, 89 and 163 s (3 threads) | `make model`, `2f93dc1` |
| Setup and hold in all modes, both corners, routed (partition) | met | setup +3.3 ps, hold +3.9 ps; slack 54 of 54 items pass in a whole sign-off run (SIGNOFF PASS); run 33: setup -0.7 ps (one window register), hold +3.9 ps; run 32: setup -5.3 ps, output setup -7.7 ps, hold +0.6 ps | run 34 whole `signoff run --record` at `057fa1b`; run 33 at `36d8a53`; run 32 at `4541522` |
| Setup and hold in all modes, both corners, routed (top) | met | setup -116.9 ps (func, SS), hold -139.3 ps (func, FF), capture setup -290.3 ps; ECO off | top run 18 `signoff run --only timing,layout`, `70db582` |
| Insertion delay and skew across the hierarchy | 595 ps, 100 ps | group means 602.2 to 642.2 ps on top run 46's global routes after the group balance (548.7 to 618.4 ps before it; estimates; over the limit); group means 562.2 to 591.9 ps on top run 45's global routes after the group balance (512.6 to 591.4 ps before it; estimates); group means 561.8 to 585.3 ps on top run 43's global routes after the group balance (518.3 to 585.7 ps before it; estimates); group means 611.0 to 651.0 ps after top run 39's tree on the views of run 32's tree (325.4 ps of partition insertion); group means at 555.1 to 577.2 ps after top run 38's tree on the final partition's views (estimate; means, not the latest sink that the limit names); 746.2 ps and 178.5 ps at SS flat and routed in top run 18 | top run 46, `67c0a30`; top run 45, `72d1291`; top run 43, `68d281d`; top run 39, `28568d9`; top run 38, `6928eba`; run 22 and top run 18 |
| SLVT share, hold buffers | at most 25%, under 8% | hold buffers and delay cells after the tree: partition 6.03% (run 33), top 5.00% (top run 46), 4.92% (top run 45), 4.89% (top run 43), 4.85% (top run 42); SLVT share partition 6.02%, top 7.60% (run 22 and top run 18) | run 33, `4541522`; top run 46, `67c0a30`; top run 45, `72d1291`; top run 43, `68d281d`; top run 42, `2b425fe`; run 22 and top run 18 `make targets`, `c437a5f` |
| Static IR drop, fabric workload | 0.5% partition, 1.9% top | partition VDD 0.341% at a register clock buffer and VSS 0.323% at a clock buffer, 103.1 mW (run 34); top VDD 3.14%, VSS 41.2% (top run 18, before the mended rail) | run 34 whole `signoff run --record` at `057fa1b`; top run 18 |
| Static IR drop, scan shift workload | 0.5% partition, 1.9% top | partition 0.147% (33.92 mW); top VDD 0.98%, VSS 8.07% (top run 18) | run 25 `rx_port_shift --only power,ir`; top run 18 |
| DRC, LVS | clean | partition: DRC and LVS pass on run 34 (whole sign-off run), and on runs 33 and 32; top: 1,028 markers in 11 judged rules, 217 shorts (top run 18) | run 34 whole `signoff run --record` at `057fa1b`; top run 18 |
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

# Meerkat-WRF

Meerkat-WRF is the warped-motion reference fetch unit of an AV1 decoder. It
takes one 256-bit descriptor per warped 8x8 block, fetches the block's
source footprint through a tile cache of eight SRAM banks and a 128-bit AXI4
read port, filters it with AV1's eight-tap horizontal and vertical warp
filters in one of four identical hardened partitions (`wrf_filter`), and
returns the prediction as eight rows of eight 16-bit samples in descriptor
order. It is built on ASAP7 at 1.1 GHz under an automotive grade with a
15-year powered-on mission profile, from Verilog RTL through
OpenROAD-flow-scripts with the project's own Tcl hooks.

![Top level routed, run 28 (LVT blue, RVT green, SLVT orange)](runs/img/meerkat_wrf_routed_run28.png)

## Status

The RTL is complete at full size. It was frozen at commit `2dd10df`
(`doc/plan.rst`, section 11, which also derives the outline from the
measured areas; from run 15 the top's band is 103.68 um, which makes the die
420.78 x 272.16 um, 1.55:1) and has changed since only by commit `7a95b7b`:
the cache flush waits for a block still in the footprint unit, and a
register access cut by a reset is answered SLVERR (interface
specification, sections 7.2 and 9). It passes the self-checking testbench,
its mutants and its coverage on both levels, and the plan reviews' cases
are in the review table with their tests.

**Release 1.0** (`doc/release_1.0.rst`) was built by run 21
(`runs/21_release.rst`) from a clean clone of commit `1692c6a`, before the
mends of `7a95b7b`: one `make signoff` with both levels rebuilt from
synthesis, `signoff run --release` on each level, and `make release`, which
wrote the hand-off set of each level (`doc/integration.rst`). Its closure
record was `doc/closure.rst` at the release commit; that file now holds
run 28's, for both levels.

**The partition is signed off.** Run 28
(`runs/28_routed_slew_repair_and_top_clocks.rst`) rebuilt it from its ECO
on run 27's routing, with a slew repair on the extracted routed database
ahead of the ECO's threshold swaps (`flow/eco_repair.tcl`). Its whole
`signoff run` ended in SIGNOFF PASS wrf_filter (28 passed): setup +16.4 ps
at SS, hold +9.4 ps at FF, the worst data slew 82.49 ps at SS, clock slew
29.6 ps at TT and port skew 31.5 ps at SS. Every pin of its clock paths
meets the SDC's 60 ps clock-path limit at SS, TT and FF in both modes
(`make check-sdc-limits`), with its slow clock nets split after the tree
and on the global routes (`flow/clock_split.tcl`). The project's
clock-layer rule still misses, on 151 shapes of 93 trunk nets (run 27:
72), short pieces on M4 beside the pins that the ECO's route of every
signal net added.

**The top is not signed off.** Run 28's top, rebuilt from synthesis on
run 28's partition, finished its ECO and its whole `signoff run` in the
session of run 29 (`runs/29_strap_gaps_and_port_balance.rst`, section 2):
SIGNOFF FAIL meerkat_wrf on hold at FF (-7.7 ps on 19 input-port paths
into `u_footprint`), with electrical open on data slew (199 pins over 90
ps at SS); setup +11.1 ps at SS and the port skew of `clk_core` (43.3 ps
at SS against 45.45 ps) were met. Run 29 rebuilt the top from its global
route on run 28's tree with three mends: the gcells under the supply
straps' gaps closed to the global router, the port balance moved in
buffer sizes so that it no longer oscillates, and the ECO's hold repair
worked to 20 ps ahead of its reroute. Run 29 was stopped after its ECO: the
hold repair at 20 ps put in 7,652 hold cells, and after the reroute of
every signal net the ECO's own timing read setup -3,246 ps on `u_gather`'s
rotation registers, so it was not signed off, and the ECO's margin is back
at 8 ps. Before its ECO, run 29 kept its global routes free of overflow
through the split and balance (run 28: 474 tracks), ended the balance with
no port register outside 30 ps, and held 207 clock shapes outside M6-M7
(run 28: 289).

The top's last whole `signoff run` is therefore run 28's, on run 28's
partition and commit `972652c`, which ended in **SIGNOFF FAIL meerkat_wrf**
(26 passed; failed: slack, and clocks on a pending row that nothing fails
under any more; open: electrical). Setup was met at every corner (+11.1
ps at SS), and so were the port skew of `clk_core` (43.3 ps at SS, 36.4 at
TT, 36.7 at FF, limit 45.45 ps), clock slew at TT (35.9 ps), static IR
drop (1.71%), DRC, LVS, the routing check, flat timing at SS, the
floorplan check, the SLVT share (10.4%) and the scan shift simulation of
the routed top. It missed:

- hold at FF, -7.7 ps on 19 input-port paths from `desc_data` to
  `u_footprint`'s registers, in sign-off and in flat timing; the ECO's
  hold repair had them at 8.3 ps or more before its reroute of every
  signal net;
- data slew on 199 pins at SS, 121 at TT and 118 at FF (run 26: 217, 114,
  103), the `pred_*` ports behind the banks up to 315 ps among them;
- the SDC's 60 ps clock-path limit on 86 clock pins at SS, 41 at TT and 38
  at FF in both modes (`make check-sdc-limits`), up to 206.9 ps at the
  copies that the clock split hung on the port trunk buffer's net; a mend
  is in the flow (commit `68366d0`) and not yet run through detailed
  routing;
- the project's clock-layer rule, 290 shapes of 75 trunk nets outside
  M6-M7 (run 24's 173 is the bar);
- a global route without overflow: 405 tracks after the detailed-route
  stage's first repairs, over banks 1 and 2.

The committed flow differs from the build of run 28's top from the
top's global-route stage on (the strap gaps, the balance's size steps and
the split's routes and repeaters), so `make` rebuilds the top from there.

What changed since run 17:

- The top's clock distribution is redesigned (plan, section 9): a trunk
  and partition branch of BUFx24 from the ports on M6-M7, a tree for the
  port nets alone, gates that drive their registers directly, and no
  buffers on clock nets from repairs after the tree. Each bank's output
  gates hang on the bank's own buffer (run 19), and the rotation stage
  and its header register are clocked with the banks' output registers
  (run 20, plan section 9.2).
- The banks stand three west of the gather and five east of it, the two
  beside it facing it (plan, section 8.2). Global routing then overflowed
  by about 200 to 300 tracks instead of about 1,200.
- The detailed-route stage opens with slew, setup and hold repairs on the
  global routes (run 20), where the top had had no repair after global
  routing since run 16.
- The top grid's drop is fixed at its cause, a row rail that the M5 straps
  missed beside the banks (`runs/17_top_ir_drop.rst`).
- The top's east gap is 10 um (run 21), so that the east edge's pins
  reach their nets beside bank 7 without crossing it.
- The banks' clock buffers hang on feed buffers of four banks each, the
  bank's pin and its output gates sit behind buffers of their own, leaf
  nets wider than 45 um are split, the scan ports of the eastern
  partitions' chains stand on the east edge, and the top's routed
  database gets a slew and hold repair before the ECO's swaps (run 22).
- The bank buffers stand at their loads' middle, the global router has
  its own layer adjustments (M2 0.4, M5 0.2, M6 and M7 0.1), and the
  repair on the routed database keeps its setup and hold repairs but no
  slew repair (run 23).
- The repair on the routed database sizes and swaps cells for setup but
  no longer buffers, unbuffers or clones (run 24).
- The rows stop 2 um short of the monitor keep-out, the north pins stand
  one track apart nearest the gap, and the repair on the global routes
  reads the SDC again and takes out hold cells beyond need before its
  hold repair (run 25).
- `scan_en` is buffered as a tree of four levels at placement, the
  repairs on the global routes run again on the repaired design's routes,
  and trunk guides below M6 are lifted before detailed routing (run 26).
- The partition's ECO repairs slew on the extracted routed database
  before its swaps. The top's clock gates are LVT and larger, long
  buffer-to-buffer clock nets get repeaters, and the top splits its slow
  clock nets and balances its port registers on the global routes (run
  28).
- The top's global router sees no capacity in the gcells under a pair of
  supply straps' gap on M6 and M7, and its port balance moves its own
  buffers in size steps (run 29). Each split round on the global routes
  is routed before the next, and long clock nets that the split leaves get
  repeaters (committed after run 29, not yet run).

The function figures were measured on the RTL of commit `7a95b7b` (the
bench, mutants and coverage on both levels in the whole `signoff run` of
run 24, and in CI), the partition's physical figures on its whole
`signoff run` of run 28 and the top's on its whole `signoff run` of run
28, with earlier runs where named. Slack is at SS (setup) and at the
corner named (hold), with every derate and the setup uncertainty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | at least 2036 samples per 1000 cycles | 2112 | `signoff run --only bench`, run `test=workload` |
| Testbench runs on the RTL | all pass | 12 of 12 on both levels (17 and 15 checked items) | `signoff run --only bench` |
| Mutants caught, top | 26 of 30, and 14 of 20 in control logic | 28 of 30, 19 of 20 | `signoff run --only mutants`; misses in `tb/README.rst` |
| Mutants caught, partition | as above | 30 of 30, 17 of 20 | as above |
| Coverage, lines and branches | 90% | passes on both levels | `signoff run --only coverage`, in CI |
| Partition cells, synthesized | requirements' estimate 29,000; sign-off allows 87,000 (1.5 times the limits' `cells`, 58,000) | 29,595, 1.02 times the estimate | run 01 |
| Top cells, synthesized, without buffers and ties | requirements' estimate 16,000 (the plan re-estimates about 21,500); sign-off allows 48,000 (1.5 times the limits' `cells`, 32,000) | 42,706, 2.7 times the estimate | run 24 (`signoff run`, size check) |
| Partition worst setup slack | at least -45 ps placed; met routed | +91 ps placed; +16.4 ps routed at SS, hold +9.4 ps (run 28; run 27: +16.1 ps, +8.9 ps) | runs 04 and 28 (`signoff run`) |
| Top worst setup slack | at least -45 ps placed; met routed | +32.6 ps placed (run 15); +11.1 ps routed at SS (run 28; run 26: +12.8 ps); run 29's ECO read -3,246 ps after a hold repair to 20 ps, and it was not signed off | runs 15, 26 and 28 (`signoff run`), run 29 (its ECO's own timing) |
| Partition utilization | 53% on the final database | 52.9% (run 28; 8,664 um2 in run 27) | `make check-floorplan-final`, run 28 |
| Floorplan and scan check | every item passes | both levels pass on their routed databases, the top's `pin_access` and `keepout` among them (partition run 28, top run 28; run 20 failed `pin_access` on 42 east pins) | runs 12, 15, 17, 20 to 25, 28 |
| Scan shift through every chain | every chain shifts | top: 32 chains, 39,689 scan flops, 2,347 shift cycles (run 28, routed); partition: 6 chains, 6,456 flops, 1,331 shift cycles (run 28) | `make check-scan-sim` on the routed levels of run 28 |
| No unknown control output after reset | none | none of 21 | `make check-reset-sim` |
| Bank-to-window latency | at most 6 cycles | 5 | `make check-latency` |
| Clock layers, above the last buffer level | partition M5-M6, top M6-M7 | partition: 151 shapes of 93 nets, pieces of 0.1 to 2.5 um on M4 beside the pins (run 28, missed; run 27: 72 of 50); top: 290 shapes of 75 nets after run 28's ECO, 376 um of M2 to M5 (missed; bar 173, run 24); 207 of 72 on run 29's routed database before its ECO, with the strap gaps closed | `make check-clock-layers` |
| Top global routing | no overflow | run 29: none at the tree stage's global route nor after the split and balance, 1,113 tracks after the first repairs (missed); run 28: none, 474 and 405 (missed); all over banks 1 and 2 on M6 and M7 (run 25: none) | runs 28 and 29 |
| Clock domain crossings | every crossing listed | 6 of 6 items pass on the placed top of run 10 | `signoff run --only crossings` |
| Setup and hold at every corner, routed | met | partition met (+16.4 ps setup, +9.4 ps hold, run 28); top: setup met (+11.1 ps at SS), hold missed at FF, -7.7 ps on 19 input-port paths into `u_footprint` (run 28; run 26: +9.9 ps) | `signoff run` |
| Flat timing across the hierarchy | no negative slack at SS and FF, both modes | setup +11.06 ps at SS, hold +13.92 ps at SS; hold -7.70 ps at FF in both modes (run 28, missed; run 26: +9.72 ps) | `make check-flat-timing` |
| Clock slew and port skew, routed | 60 ps at TT; `clk_core` port skew 45.45 ps | partition met (29.6 ps at TT, port skew 31.5 ps at SS, run 28); top met: clock slew 35.9 ps at TT on the register clock pins, port skew of `clk_core` 43.3 ps at SS, 36.4 ps at TT, 36.7 ps at FF (run 28; run 26: 46.98 ps at SS) | `signoff run` |
| Data slew at every corner, routed | 90 ps | partition met, worst 82.49 ps at SS (run 28); top 199 pins over at SS, 121 at TT, 118 at FF, up to 315 ps at `pred_data[105]` (run 28, missed; run 26: 217, 114, 103) | `signoff run` |
| The SDC's slew, capacitance and fanout limits, clock paths at 60 ps | met at SS, TT and FF in both modes | partition met at every corner and mode, 8,776 clock pins held to 60 ps (run 28); top missed: 264 pins over at SS (86 of them on clock paths, up to 206.9 ps), 145 at TT (41), 140 at FF (38), the same in both modes (run 28) | `make check-sdc-limits` |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.62% from the top's contacts (run 28); top 1.71% (run 28) | `signoff run` |
| SLVT share | at most 32% of cells | 20.9% partition routed, 10.4% top routed (run 28) | `make check-slvt` |
| DRC and LVS | clean | both pass on both levels, the top's DRC on its sampled windows (run 28) | `signoff run` |
| Power, workload at TT | (for IR drop) | partition 27.91 mW, top 222.2 mW (run 28) | `signoff run` |

## Known issues

Items of the limits that sign-off does not show, under their names in the
form `LEVEL:check:item`. They are not in the pending list.

- `wrf_filter:electrical:slew/func/SS`, `slew/func/TT`, `slew/func/FF`,
  `slew/shift/SS`, `slew/shift/TT` and `slew/shift/FF` are met on run 28's
  partition, its clock pins held to the SDC's 60 ps clock-path limit and
  its data pins to 90 ps (`make check-sdc-limits`, all six runs pass).
- The same items of `meerkat_wrf` miss on run 28's routed top on its
  clock pins, which sign-off holds to 90 ps only (its data pins over 90 ps
  are in the pending list): `make check-sdc-limits` reads 86 clock pins
  over 60 ps at SS, 41 at TT and 38 at FF, in both modes, the worst the
  inputs of the copies that the clock
  split on the global routes hung on long nets
  (`runs/29_strap_gaps_and_port_balance.rst`, section 7). Sign-off's own
  clock item reads 35.9 ps at TT on the register clock pins.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | The interface specification, the design plan (the specification with its floorplan and clocking), the tile cache protocol and the review table |
| `rtl/` | Hand-written Verilog, one module per file |
| `sim/` | The project's simulation model of `fakeram7_64x256`, whose kit view is an empty stub |
| `model/` | The bit-exact Python reference model, its case generator, and the Murphi models of the cache protocol (`model/protocol/`) |
| `tests/cases/` | Test cases written by `model/make_cases.py`, and bad inputs for the project's own checks |
| `tests/unit/` | Unit benches of each group of RTL units |
| `tb/` | The self-checking top-level testbench |
| `constraints/` | SDC files by mode and the grade's derate script |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks for both levels |
| `scripts/` | The project's own checks: floorplan, layers, scan and reset simulations, flat timing, the SDC's electrical limits, derates, SLVT share, clock layers; and the congestion map of the run records |
| `signoff/` | Sign-off configurations, the locked limits and the open items |
| `runs/` | Run table, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `signoff run` that ends in SIGNOFF PASS signs a level off. Its
electrical check holds the pins of a propagated clock tree to the design's
slew limit, not to the SDC's clock-path limit (OpenSTA's slew check, as its
source reads, applies a clock-path limit to ideal clock pins only), so
`make check-sdc-limits` holds every clock pin to that limit at every
corner and mode beside it. It also
uses OpenROAD-flow-scripts with OpenROAD and Yosys (with `read_slang`),
Verilator 5, Icarus Verilog, Python 3 with NumPy, and the ASAP7 platform of
OpenROAD-flow-scripts. `make model` needs the Debian package `rumur`.

## Commands

The test command is `make test`, which CI runs through `.ci/run`. It runs
the reference model's own test, every unit bench, `signoff run --only
lock,design,bench,mutants,coverage` on both levels, synthesis and the flow
through global placement of `wrf_filter` with its checks, the floorplan
check on a bad input, and `signoff run --early` on both levels.

| Command | Effect |
|---|---|
| `make test` | The CI checks above |
| `make` | Both levels to GDS and their hand-off views, then the release set of each level (`make release`) |
| `make release` | For each level, into `build/release/LEVEL`: GDS, LVS netlist, netlist, SPEF, SDC for `func` and `shift`, LEF abstract and Liberty models at SS, FF and TT with the grade's derates, a manifest, and the checks of each view (`flow/handoff.mk`, integration notes in `doc/integration.rst`) |
| `make signoff` | `make`, with `signoff run` on the partition beside the top's build, then on the top, each in its own folder, then the project's own checks (`make -k checks`) |
| `make checks` | The project's own checks: reset and scan simulations, flat timing, the SDC's slew, capacitance and fanout limits on each level at SS, TT and FF in both modes (`make check-sdc-limits`, clock paths held to their own limit), floorplan, layers, SLVT share, derates, latency, clock layers |
| `make checks-bad` | The same checks on bad inputs, each of which must fail, with the release checks' (`make release-checks-bad`) |
| `make -f flow/flow.mk eco-hold-bad` | The ECO's hold check on a copy of the routed partition with its worst hold paths sped up, which must fail |
| `make cases` | Writes the test cases again from the reference model |
| `make model` | Runs the Murphi models of the tile cache protocol (outside CI) |
| `make unit` | The unit benches |
| `make power-sources` | Writes the bump and contact points for static IR drop from the top's grid |

The build folder is `build/`, which may be a link to a folder elsewhere.
`make` and `make signoff` keep a stage's results while the content of its
inputs is unchanged: each stage records a stamp over its scripts, its
section of the level's `config.mk`, the RTL and constraints (synthesis) and,
at the top, the partition's views, chained to the previous stage's stamp
(`flow/stages.py`, checked by `tests/unit/stages_test.py`). A stage whose
stamp no longer matches is redone with every later one; file dates play no
part. Results without a stamp are redone. `make early` works in
`build/flow-early`, apart from the routed levels.

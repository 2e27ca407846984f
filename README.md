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

![Top level routed, run 16 (LVT blue, RVT green, SLVT orange)](runs/img/meerkat_wrf_routed_run16.png)

## Status

The RTL is complete at full size and **frozen at commit `2dd10df`**
(`doc/plan.rst`, section 11, which also derives the outline from the
measured areas; from run 15 the top's band is 103.68 um, which makes the die
420.78 x 272.16 um, 1.55:1). It passes the self-checking testbench, its
mutants and its coverage on both levels, and the second plan review's five
cases are in the review table with their tests.

The first full pass is under way. **The partition is signed off**: run 15
rebuilt it from synthesis with the committed scripts, and its whole
`signoff run` ended in SIGNOFF PASS (27 checks: setup +4.6 ps at SS, hold
+6.0 ps at FF, IR drop 0.91% from the top's contacts, DRC and LVS clean).
Two of the project's own targets still miss on it: utilization (53.5%
against 53%) and the clock-layer rule (131 short pieces of 71 upper clock
nets on M4).

**The top is not signed off.** Run 16 took it from its placed database of
run 15 through a new tree stage, whose hold repair now runs in calls of its
own (+13.5 ps at the end of the stage, against -151.3 ps in run 15), to
detailed routing (0 violations after 19 iterations), GDS and its hand-off
views (GDS, LEF, Liberty and SPEF for each corner, netlist, SDC). Its first
whole `signoff run` ended in SIGNOFF FAIL. Thirteen of its checks failed
only on pending rows that the routed top no longer needed, and 21 constant
outputs and 31 unread inputs were not yet listed with their reasons. With
both corrected, a second whole run of the same database ended in **SIGNOFF
OPEN**: 22 checks pass, and every miss is in `signoff/pending` with its
figure:

- setup -363.0 ps at SS and hold -90.6 ps at FF. The gather's gated clock
  leaves reach bank-spread registers with 138 ps of wire and 414 ps slews,
  so those registers clock late.
- clock port skew 89.9 ps (limit 45.5 ps) and clock slew 419.8 ps (limit
  60 ps).
- 5,803 pins over the slew limit, the worst on the partitions' `test_mode`.
- static drop 3.50% on VDD and 3.78% on VSS (limit 2%).
- one M4 spacing violation to VDD.
- a partition LEF in the top's database that differs from the routed one.

The ECO's threshold-voltage swaps reached -168.7 ps of setup, but they
lowered 30 hold endpoints, so the final stage used the database before
them, as the flow intends. The repairs of the global routing stage were stopped (62 minutes of
`repair_design`, and `repair_timing` unfinished after 26 more) and are off
again. `make signoff`
has not run end to end in one command: its stages ran one by one (run 15
for the partition, run 16 for the top).

The function figures were measured on the frozen RTL (CI on commit
`a7c88f9`, and the bench again in runs 13 and 15), the partition's figures
on its whole `signoff run` of run 15 and the top's on its whole `signoff run` of run 16. Slack is at
SS (setup) and FF (hold) with every derate and the setup uncertainty.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | at least 2036 samples per 1000 cycles | 2112 | `signoff run --only bench`, run `test=workload` |
| Testbench runs on the RTL | all pass | 12 of 12 on both levels (17 and 15 checked items) | `signoff run --only bench` |
| Mutants caught, top | 26 of 30, and 14 of 20 in control logic | 28 of 30, 18 of 20 | `signoff run --only mutants`; misses in `tb/README.rst` |
| Mutants caught, partition | as above | 30 of 30, 17 of 20 | as above |
| Coverage, lines and branches | 90% | passes on both levels | `signoff run --only coverage`, in CI |
| Partition cells, synthesized | 29,000 planned, at most 58,000 | 29,595 | run 01 |
| Top cells, synthesized, without buffers and ties | 32,000 planned, at most 48,000 | about 42,100 | run 07 and the fill changes of `2dd10df` |
| Partition worst setup slack | at least -45 ps placed; met routed | +91 ps placed; +4.6 ps routed at SS, hold +6.0 ps at FF | runs 04 and 15 (`signoff run`) |
| Top worst setup slack | at least -45 ps placed; met routed | +32.6 ps placed (run 15); -60.8 ps after its tree, hold +13.5 ps (placement parasitics); routed -363.0 ps at SS, hold -90.6 ps at FF (missed) | runs 15 and 16 (`signoff run`) |
| Partition utilization | 53% on the final database | 53.5% (missed) | run 15 |
| Floorplan and scan check | every item passes | passes on both placed levels; the routed partition fails utilization only | runs 12 and 15 |
| Scan shift through every chain | every chain shifts | top: 32 chains, 39,688 scan flops, 2,346 shift cycles; partition: 6 chains, 6,456 flops | `make check-scan-sim` on the routed levels of runs 15 and 16 |
| No unknown control output after reset | none | none of 21 | `make check-reset-sim` |
| Bank-to-window latency | at most 6 cycles | 5 | `make check-latency` |
| Clock layers, above the last buffer level | partition M5-M6, top M6-M7 | partition: 131 shapes of 71 nets on M4 (missed); top: 8,682 shapes of 1,076 nets outside M6-M7 (missed) | `make check-clock-layers`, runs 15 and 16 |
| Top global routing | no overflow | 1,033 tracks over, clock nets on M2-M7 (missed); detailed routing 0 violations, sign-off 1 M4 spacing | run 16 |
| Clock domain crossings | every crossing listed | 6 of 6 items pass on the placed top of run 10 | `signoff run --only crossings` |
| Setup and hold at every corner, routed | met | partition met (+4.6 ps setup, +6.0 ps hold, run 15); top missed (-363.0 ps setup at SS, -90.6 ps hold at FF, run 16) | `signoff run` |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.91% (VSS), 0.88% (VDD) from the top's contacts (run 15); top 3.78% (VSS), 3.50% (VDD) (missed, run 16) | `signoff run` |
| SLVT share | at most 32% of cells | 20.7% partition routed (run 15), 10.0% top routed (run 16) | `make check-slvt` |
| DRC and LVS | clean | partition: both pass (run 15); top: LVS passes, DRC 2 M4.S.1 markers at one spot (run 16) | `signoff run` |
| Power, workload at TT | (for IR drop) | partition 28.36 mW (run 15); top 223.64 mW with each partition at 28.36 mW (run 16) | `signoff run` |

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
| `scripts/` | The project's own checks: floorplan, layers, scan and reset simulations, flat timing, derates, SLVT share, clock layers; and the congestion map of the run records |
| `signoff/` | Sign-off configurations, the locked limits and the open items |
| `runs/` | Run table, run records, layout pictures and report excerpts |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only a `signoff run` that ends in SIGNOFF PASS signs a level off. It also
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
| `make` | Both levels to GDS and their hand-off views (GDS, LEF, Liberty for each corner, netlist, SPEF, SDC) |
| `make signoff` | `make`, then `signoff run` on the partition and the top, each in its own folder, then the project's own checks |
| `make checks` | The project's own checks: reset and scan simulations, flat timing, floorplan, layers, SLVT share, derates, latency, clock layers |
| `make checks-bad` | The same checks on bad inputs, each of which must fail |
| `make -f flow/flow.mk eco-hold-bad` | The ECO's hold check on a copy of the routed partition with its worst hold paths sped up, which must fail |
| `make cases` | Writes the test cases again from the reference model |
| `make model` | Runs the Murphi models of the tile cache protocol (outside CI) |
| `make unit` | The unit benches |
| `make power-sources` | Writes the bump and contact points for static IR drop from the top's grid |

The build folder is `build/`, which may be a link to a folder elsewhere.

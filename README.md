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

![Placed top level](runs/img/meerkat_wrf_placed.png)

## Status

The RTL is complete at full size and **frozen at commit `2dd10df`**
(`doc/plan.rst`, section 11, which also derives the outline from the
measured areas: die 420.78 x 263.52 um, 1.6:1). It passes the self-checking
testbench, its mutants and its coverage on both levels, and the second plan
review's five cases are in the review table with their tests.

The first full pass is under way and the design is **not signed off**. The
partition is routed to GDS (0 router violations) and its first whole `signoff
run` passed 24 checks, DRC, LVS and IR drop (0.95%) among them, and failed
setup by 12 ps at SS, slew at its clock root, gate-level simulation from
all-ones flops and one structure item that is now listed (run 08). The top
is placed within the setup target, but its clock tree spreads the
registers' arrivals over about 600 ps, repair after the tree stopped at -146
ps, and a global routing trial overflowed on its gated clock nets, so the
top was not routed (run 10). The items that are known to miss are listed
in `signoff/pending`. The builds of this pass use the first outline (die
434.6 x 271.6 um); the next pass builds the frozen one.

The function figures were measured on the frozen RTL (CI on commit
`a7c88f9`), the placed figures on runs 09 and 10 and the partition's
routed figures on its first whole `signoff run` (run 08). Slack is at
SS with every derate and the setup uncertainty, with placement parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | at least 2036 samples per 1000 cycles | 2112 | `signoff run --only bench`, run `test=workload` |
| Testbench runs on the RTL | all pass | 12 of 12 on both levels (17 and 15 checked items) | `signoff run --only bench` |
| Mutants caught, top | 26 of 30, and 14 of 20 in control logic | 28 of 30, 18 of 20 | `signoff run --only mutants`; misses in `tb/README.rst` |
| Mutants caught, partition | as above | 30 of 30, 17 of 20 | as above |
| Coverage, lines and branches | 90% | passes on both levels | `signoff run --only coverage`, in CI |
| Partition cells, synthesized | 29,000 planned, at most 58,000 | 29,595 | run 01 |
| Top cells, synthesized, without buffers and ties | 32,000 planned, at most 48,000 | about 42,100 | run 07 and the fill changes of `2dd10df` |
| Partition worst setup slack | at least -45 ps placed; met routed | +91 ps placed; -12 ps routed at SS, hold -0.3 ps at FF | runs 04 and 08 |
| Top worst setup slack | at least -45 ps placed; met routed | -18.6 ps placed; -146 ps after its tree (missed) | runs 09 and 10 |
| Partition utilization | 53% on the final database | 48.8% | run 08 |
| Floorplan and scan check | every item passes | passes on both levels | runs 09 and 10 |
| Scan shift through every chain | every chain shifts | 32 chains, 39,658 flops pass | `make check-scan-sim` on run 09 |
| No unknown control output after reset | none | none of 21 | `make check-reset-sim` |
| Bank-to-window latency | at most 6 cycles | 5 | `make check-latency` |
| Clock domain crossings | every crossing listed | 6 of 6 items pass on the placed top | `signoff run --only crossings` |
| Setup and hold at every corner, routed | met | partition -12 ps setup at SS, -0.3 ps hold at FF; top not routed | run 08 |
| Static IR drop | 1.0% partition, 2.0% top | partition 0.95% (VSS), 0.42% (VDD) from the top's contacts; top not routed | run 08 |
| SLVT share | at most 32% of cells | 20.9% partition, 9.7% top | check-slvt |
| DRC and LVS, partition | clean | both pass | run 08 |
| Partition power, workload at TT | (for the top's IR drop) | 28.2 mW, 16.2 mW of it in the window buffers | run 08 |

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
| `scripts/` | The project's own checks: floorplan, layers, scan and reset simulations, flat timing, derates, SLVT share, clock layers |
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
| `make checks` | The project's own checks: reset and scan simulations, flat timing, floorplan, layers, SLVT share, derates, latency |
| `make checks-bad` | The same checks on bad inputs, each of which must fail |
| `make cases` | Writes the test cases again from the reference model |
| `make model` | Runs the Murphi models of the tile cache protocol (outside CI) |
| `make unit` | The unit benches |
| `make power-sources` | Writes the bump and contact points for static IR drop from the top's grid |

The build folder is `build/`, which may be a link to a folder elsewhere.

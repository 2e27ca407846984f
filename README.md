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

The RTL is complete at full size and passes the self-checking testbench, its
mutants and its coverage on both levels. Both levels are synthesized and
placed on the designed floorplan. Nothing is routed yet, so the design is
**not signed off**: clock trees, routing, GDS, the full `signoff run`, IR
drop and the hand-off views are open. The items that are known to miss are
listed in `signoff/pending`.

The function figures and the top's cell count were measured on the RTL and
testbench of commit `ea930f9`, the partition's placement on its RTL of
commit `aa0c05d` (unchanged since), and the top's placement on the RTL
before `662410d`, whose tag stage was larger and whose top level has since
lost a quarter of its cells. The top has not been placed again.
Slack is at SS with every derate and the setup uncertainty, ideal clocks and
placement parasitics.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, sustained workload | at least 2036 samples per 1000 cycles | 2153 | `signoff run --only bench`, run `test=workload` |
| Testbench runs on the RTL | all pass | 12 of 12 on both levels | `signoff run --only bench` |
| Mutants caught, top | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20 | `signoff run --only mutants`; misses in `tb/README.rst` |
| Mutants caught, partition | as above | 30 of 30, 17 of 20 | as above |
| Coverage, lines and branches | 90% | passes | run 06 |
| Partition cells, synthesized | 29,000 planned, at most 58,000 | 29,595 | run 01 |
| Top cells, synthesized, without buffers and ties | 32,000 planned, at most 48,000 | 42,053 (45,753 with them) | `make -f flow/flow.mk meerkat_wrf-synth` |
| Partition worst setup slack, placed | at least -45 ps | +91 ps | run 04 |
| Top worst setup slack, placed | at least -45 ps | -521 ps (missed) | run 05 |
| Partition utilization | 53% on the final database | 46.4% at placement | run 04 |
| Floorplan and scan check | every item passes | passes on both levels | runs 04 and 05 |
| Setup and hold at every corner, routed | met | not yet routed | |
| Static IR drop | 1.0% partition, 2.0% top | not yet analysed | |
| SLVT share | at most 32% of cells | 22% partition, 17% top, at placement | runs 04 and 05 |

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
| `scripts/` | The floorplan and scan check |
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
lock,design,bench,mutants` on both levels, synthesis and the flow through
global placement of `wrf_filter` with its checks, the floorplan check on a
bad input, and `signoff run --early` on both levels.

| Command | Effect |
|---|---|
| `make test` | The CI checks above |
| `make` | Both levels through placement |
| `make cases` | Writes the test cases again from the reference model |
| `make model` | Runs the Murphi models of the tile cache protocol (outside CI) |
| `make unit` | The unit benches |

The build folder is `build/`, which may be a link to a folder elsewhere.

.. ----------------------------------------------------------------------------
.. 21_release.rst  Release 1.0 build, east pins and the routed-database repair
.. ----------------------------------------------------------------------------

==========================================================
Run 21: Release 1.0, East Pins and Repairs on the Routes
==========================================================

1. What Ran
===========

Run 21 is the release run of Meerkat-WRF 1.0: one ``make signoff`` from a
clean clone of commit 1692c6a, both levels rebuilt from synthesis, with
``FLOW_CORES=12`` (every flow stage of both levels on 12 threads), the
partition's sign-off beside the top's build on 3 and the top's sign-off on
12, then ``signoff run --release`` on both levels and ``make release``
(section 5). The run's first start, at 09:22, was lost with the machine
during the top's sign-off; the second start, at 15:32 on the new machine,
is the one recorded here, and its figures up to the top's ECO equal those
read from the first start's logs. Before it, two trials ran on run 20's databases in
``build/exp`` (section 2); their databases and logs were lost when the
machine was replaced, and their figures below are those read from their
logs while they ran. After it, trial t21c ran the repair stage of
``flow/eco_repair.tcl`` on the release's routed top (section 6).

2. Trials on Run 20's Databases
===============================

Run 20's top misses are hold at FF on scan hops between units, clock slew
on five bank write-data registers, 563 data-slew pins at SS, the floorplan
check's ``pin_access`` item on 42 east pins, and flat timing behind a
partition's scan input (run 20's record, sections 6 and 7).

Slew at SS on run 20's routed top (563 pins) sorts into four groups:

- 356 data pins, most of them 40 to 80 um from a repair buffer (BUFx3 or
  BUFx5 in SLVT, fanout 2 to 4) that the global-route repair sized on the
  global route's estimate;
- 92 output and input ports, 75 of them ``pred_data``: ``pred_data[69]``'s
  last buffer, a BUFx16f at x = 259 um, drives its pin on the east edge 161
  um away (328 ps);
- 79 clock-gate clock pins on the banks' clock nets: each bank's clock
  buffer, a BUFx12 at the bank's clock pin, drives the bank's output gates
  50 to 90 um down the channel (up to 285 ps), and 23 clock-buffer inputs,
  the eight bank buffers among them (150 to 235 ps from one shared BUFx12
  whose net spans about 217 um);
- 12 partition scan inputs, such as ``u_filter3/scan_in[0]``, driven by a
  BUFx24 190 um away along the band.

Trial t21a ran the repair stage on run 20's routed top (5 threads) with
``WRF_ECO_REPAIR = slew hold``: ``repair_design`` on the extracted
parasitics with a 10% margin, then a hold repair with the kit's delay
cells and an 8 ps margin. Before it the stage read setup -62.94 ps and hold
-18.60 ps and 738 pins over their slew limit by its own view. The slew
repair inserted 581 buffers on 641 nets and resized 80 cells, leaving 250
pins over, about 103 of them on clock nets, which ``repair_design`` leaves
to the tree; the hold repair took 29 endpoints with 25 buffers. 1,118
instances were new, moved or resized. With only the touched nets' wires
taken off, detailed routing stopped two minutes in with DRT-1231 (a pin
without an access point) on ``u_fill/g_ring[11].ring_entry_n[44]/D``, a
register data pin that the repair had not touched. The stage now takes
the wires of every other signal net off as well and keeps their guides
(``flow/eco_repair.tcl``). On the second attempt the detailed router read
33,011 violations after its first iteration, about what a first route
reads (run 20: 31,044); the machine was replaced during its second
iteration, so t21a has no result.

Trial t21b rebuilt the top from its floorplan to the global route (3
threads) with two changes: an east gap of 10 um instead of 4 between bank
7 and the die's edge (``flow/meerkat_wrf/macros.tcl``), and each bank's
clock buffer moved halfway from the bank's clock pin to the centre of its
output gates (``flow/meerkat_wrf/cts.tcl``). The placed floorplan check
passed all 12 items, ``pin_access`` among them.

=========================== ============ ============
Figure                      Run 20       t21b
=========================== ============ ============
Setup at the tree (ps)      -16.4        -27.5
Hold at the tree (ps)       +14.4        +14.6
Setup at global route (ps)  -103.0       -124.9
Hold at global route (ps)   -49.8        +1.0
Overflow (tracks)           302          308
Slew pins at global route   1,853        1,784
Bank gates' CLK slew (ps)   up to 403    up to 265
Bank clock pins' slew (ps)  up to 56.8   up to 134.5
=========================== ============ ============

The move shortened the gates' wires but lengthened the banks' own clock
pins' nets, all eight of which went over 90 ps, and the rotation stage led the
failing groups with 29 endpoints. The prediction port's registers
``u_merge/pred_data_n`` improved (57 endpoints at -20.3 ps, against 115 at
-74.8 ps), which follows the east gap. The buffer move was taken out; the
east gap went into the release commit. Driving the gates from a buffer of
their own, fed from the bank buffer's parent rather than from the bank
pin's net, remains to be tried (t20c fed it from the bank pin's net).

3. Changes in the Release Commit
================================

Against run 20 (commit b59c772), the release commit 1692c6a changes:

- the top's east gap, 4 to 10 um (section 2);
- ``flow/eco_repair.tcl``: a slew repair (``slew`` in ``WRF_ECO_REPAIR``),
  a hold repair with the delay cells and its own margin, and a reroute of
  every signal net from its guides. No level enables it in 1.0, since its
  detailed route had not finished on a full top (t21a);
- ``make closure-record``, which writes ``doc/closure.rst`` from the
  sign-off reports and the project's checks.

4. Build
========

``make signoff`` started at 15:32 and had both levels routed, finished and
their views written by 18:05 (FLOW_CORES=12). The partition's stages and
figures repeat run 20's (section 5). The top's stages give the following,
each with the stage's own parasitics and set against run 20.

================================= ====================== ======================
Figure                            Run 20                 Run 21
================================= ====================== ======================
Tree: setup / TNS / hold (ps)     -16.4 / -23 / +14.4    -26.6 / -39 / +12.2
Global route: setup (ps)          -103.0                 -156.0
Global route: TNS (ps)            -5,891                 -3,546
Global route: hold (ps)           -49.8                  -40.6
Global route: overflow (tracks)   302                    332
Global route: slew pins           1,853                  1,771
After the repairs: setup (ps)     -75.9                  -151.3
After the repairs: TNS (ps)       -591                   -1,939
After the repairs: hold (ps)      +2.5                   -7.5
After the repairs: overflow       281                    353
After the repairs: slew pins      587                    642
Detailed route: markers           31,044, 6,609, 0       31,741, 6,217, ... 0
Routed, before the ECO: setup     -62.9                  -103.3
ECO swaps                         665                    641
After the ECO: setup (ps)         +3.0                   -48.0
ECO hold check: worst (ps)        -17.3 (13 below 5)     -18.4 (82 below 5)
================================= ====================== ======================

The repairs on the global routes (``grt_repair.tcl``, 923 s) inserted 1,749
buffers in 1,068 nets, resized 177 cells and added 360 hold buffers. The
detailed router took 33.5 minutes on 12 threads in eight iterations
(31,741, 6,217, 5,126, 234, 19, 13, 13 and 0 markers) at a peak of 29.7 GB.

The ECO's swaps met its 10 ps target everywhere but on five scan outputs:
``scan_out[20]`` at -48.0 ps, ``scan_out[19]`` at -24.8 ps,
``scan_out[18]`` at -10.8 ps, ``scan_out[8]`` at +2.4 ps and
``scan_out[21]`` at +9.3 ps. Chains 18 to 23 run through ``u_filter3`` and
chains 6 to 11 through ``u_filter1``, the two eastern partitions, while
every scan port stands on the west edge (``flow/meerkat_wrf/pins.tcl``):
each of these paths crosses the band from the partition's scan output on
its south edge to the west edge, up to about 400 um. Run 20's flat timing
missed on ``scan_in[18]``, the same crossing inward. Run 20's ECO met
setup on these outputs; the release commit's only change to the top's
layout is the east gap, and the placement and buffering of these long
nets came out differently. Section 6 gives trial t22a, which moves these
ports to the east edge.

The ECO's hold check passed its own test (no swap lowers an endpoint below
5 ps) and listed 82 endpoints below 5 ps as the routed database's own, the
worst ``u_gather/edge_hot[16]/D`` at -18.4 ps at FF. The repairs on the
global routes held hold to -7.5 ps by the global route's parasitics.

5. Sign-off and Release Verdicts
================================

The partition's whole ``signoff run`` ended in **SIGNOFF PASS wrf_filter**
(29 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable), with run 20's figures: setup +17.1 ps at SS, hold +9.6 ps at
FF, data slew at most 87.0 ps, clock slew 47.2 ps at TT, IR drop 0.87% on
VDD and 0.90% on VSS, DRC, LVS and routing clean, 27.86 mW at TT. Its
``signoff run --release`` ended in SIGNOFF PASS as well.

The top's whole ``signoff run`` ended in **SIGNOFF FAIL meerkat_wrf**: 26
checks passed, slack, clocks and electrical were open under their pending
rows, and ``record`` failed, because ``runs/signoff.csv`` held run 20's
figures (setup slack +4.1 ps recorded, -26.0 ps measured; excepted
endpoints 7,120 recorded, 7,078 measured). The release commit's pending
rows still described run 20. The figures:

============================= ==================== ====================
Figure                        Run 20               Run 21
============================= ==================== ====================
Setup at SS, registers        +4.1 ps              +5.7 ps
Setup at SS, outputs          met                  -26.0 ps (scan_out[20])
Setup at TT / FF              +156.0 / +211.9 ps   +146.5 / +192.2 ps
Hold at SS                    +9.9 ps              +11.1 ps
Hold at TT / FF               -3.9 / -17.3 ps      +11.5 / -18.4 ps
Hold misses at FF             7 endpoints          50 endpoints
Clock slew at TT              65.6 ps, 5 pins      77.9 ps, 6 pins
Port skew of clk_core         58.6 ps              54.2 ps (SS)
Data slew at SS               563 pins over        609 pins over
Static IR drop, VDD / VSS     1.71%                1.79% / 1.77%
Routing, LVS, DRC             clean                clean
Power, workload at TT         220.3 mW             220.3 mW
============================= ==================== ====================

The hold misses at FF are led by ``u_gather/act_edge_index[2]`` to
``u_gather/edge_hot[16]/D`` (-18.4 ps), a path inside the gather that the
repair on the global routes had held at -7.5 ps by the global route's
parasitics. The port-skew miss sits on the prediction port's registers
(``u_merge/pred_data_n[100]`` at 570.6 ps against a mean of 516.5 ps at
SS). Of the 609 slew pins at SS, 233 are data pins in the gather (up to 325
ps), 88 the clock pins of the bank output gates and their clones (up to 359
ps), 72 ``pred_data`` ports (up to 301 ps), 12 ``scan_out`` ports, and the
banks' clock buffers' inputs (up to 291 ps).

The output miss, from the sign-off's listing (``timing/func/SS/setup.rpt``,
data path, times in ns): the partition's clock-to-output is 494 ps, and
nine repeaters carry the bit from ``u_filter3``'s south edge to the west
edge in 340 ps.

::

    0.3355 ^ u_filter3/clk_core (wrf_filter)
    0.8297 v u_filter3/scan_out[2] (wrf_filter)
    0.8565 v place55542/Y (BUFx3_ASAP7_75t_SL)
    ...      (seven more BUFx4f to BUFx24)
    1.1375 v wire40729/Y (BUFx16f_ASAP7_75t_SL)
    1.1693 v scan_out[20] (out)             data arrival time
    slack -0.02597 (VIOLATED)

.. image:: img/meerkat_wrf_routed_run21.png

.. image:: img/wrf_filter_routed_run21.png

The project's checks (``make -k checks``) on the routed levels:

============================ ============================= ==============================
Check                        wrf_filter                    meerkat_wrf
============================ ============================= ==============================
Floorplan (``6_final.odb``)  passes, 52.9%                 passes, ``pin_access`` included
Clock layers                 85 shapes of 54 nets          177 shapes of 84 nets
SLVT share                   20.8%                         10.6%
Flat timing, SS func         n/a                           setup -53.77 ps
Flat timing, FF func, shift  n/a                           hold -18.40 ps
Flat timing, SS shift        n/a                           passes
Reset simulation, derates    pass                          pass
Bank-to-window latency       n/a                           5 cycles (limit 6)
============================ ============================= ==============================

Flat timing's worst path runs from ``scan_in[8]`` on the west edge through
seven repeaters across the band (about 390 ps) into ``u_filter1``, whose
first cells on the scan input are the partition's hold delay cells; the
sign-off times that partition by its view and passes the path.

With run 21's pending rows (``signoff/pending``: slack, clocks and
electrical rewritten, the floorplan row taken out since ``pin_access``
passes, the clock-layer and flat-timing rows given run 21's figures), the
top's whole ``signoff run`` was repeated on the same database with
``--record``, which wrote run 21's figures into ``runs/signoff.csv``. It
ran from the working checkout, whose build links the release's flow
folder, and ended in SIGNOFF FAIL on ``levels`` alone (25 passed; open:
slack, clocks, electrical; record wrote 15 figures), because that build
held no sign-off run of the partition. For the same reason its power
counted the top's own cells alone (108.8 mW against 220.3 mW), and that
figure went into the record. With the partition's run of the same build
linked in, ``signoff run --only levels`` passed, and a third whole run
with ``--record`` (14 jobs) wrote the record again and ended in
**SIGNOFF OPEN meerkat_wrf** (26 passed; open: slack, clocks,
electrical; record wrote the 15 figures again, power 220.3 mW). The
closure record (``doc/closure.rst``, ``make closure-record``) is written
from this run and the partition's.

``signoff run --release`` on the top, from the release clone with the
release commit's pending rows, ended in SIGNOFF FAIL meerkat_wrf (26
passed; failed: slack, clocks, electrical, record), since ``--release``
lets nothing stay open. ``make release``
built both hand-off sets with every view check passing (exit 0): 14 files
in each ``MANIFEST``, and every model within 1 ps of the database's own
timing at the SDC's loads.

6. Trials After the Build
=========================

Trial t21c ran the repair stage of ``flow/eco_repair.tcl`` on the
release's routed top before its ECO (``5_3_route_pre_eco.odb``), with
``WRF_ECO_REPAIR = slew hold``, a slew margin of 10% and a hold margin of
8 ps, on 5 to 6 threads beside the release's sign-off. Before it the stage
read setup -103.35 ps and hold -19.56 ps by the extracted parasitics, and
795 pins over their slew limit. ``repair_design`` inserted 577 buffers in
622 nets and resized 70 cells, which left 275 pins over (most of them on
clock nets, which it leaves to the tree); the hold repair took 130
endpoints with 69 buffers, to a hold WNS of +8.0 ps by its own estimate.
1,268 instances were new, moved or resized; the wires of 1,699 touched nets
and of the 66,744 other signal nets were taken off, keeping their guides.
Its first start was stopped at 18:06 by the trial's memory guard (less than
3 GB free while the release's top sign-off and views ran beside it). Its
second start read 33,624 markers after the detailed router's first
iteration (19.8 minutes, 27.6 GB peak), about what a first route reads (the
release: 31,741). It was stopped there at 20:13, to give the machine to
the top's third sign-off run (section 5), so t21c again has no result; the
repair stage stays off in 1.0.

Trial t22a rebuilt the top from its floorplan to the global route on the
release's synthesis and partition views (3 threads), with the scan ports
of chains 6 to 11 and 18 to 23, which run through the eastern partitions,
on the east edge (``flow/meerkat_wrf/pins.tcl``; committed after the
release, with the floorplan check's ``pins`` rule). The floorplan check
passed all 12 items on its global-route database, and its new rule failed
on the release's (24 pins on the west edge), which is the rule's bad input.

=============================== ============ ============
Figure                          Run 21       t22a
=============================== ============ ============
Setup at the tree (ps)          -26.6        -0.6
Hold at the tree (ps)           +12.2        +13.7
Setup at global route (ps)      -156.0       -125.1
TNS at global route (ps)        -3,546       -8,958
Hold at global route (ps)       -40.6        -68.8
Overflow (tracks)               332          367
=============================== ============ ============

The tree stage gained 26 ps of setup; at the global route the worst setup
improved by 31 ps, while TNS, hold and overflow came out worse. The failing
groups at the global route were not read: a session of the project's own
with the global route's guides (``estimate_parasitics -global_routing``
after ``read_guides``) read +73 ps and -0.9 ps where the flow's stage read
-125.1 ps, so its parasitics were not those of the stage, and the figures
above are the stage's own. The change goes into the next build; whether
it clears the two scan items (``scan_out[20]``, flat timing from
``scan_in[8]``) is to be shown there.

7. Open
=======

- The top is not signed off: output budget of ``scan_out[20]`` (-26.0 ps),
  hold at FF (-18.4 ps, 50 endpoints), clock slew at TT (77.9 ps, 6 pins),
  the port skew of ``clk_core`` (54.2 ps), data slew (609 pins), and the
  project's clock-layer rule and flat timing (``signoff/pending``).
- Next: the east scan ports (t22a) in a full build; the repair stage on
  the routed database (t21c) once its detailed route is shown to finish;
  the bank output gates driven from a buffer of their own, fed from the
  bank buffer's parent, for the gates' clock-pin slew and the bank clock
  buffers' inputs; the prediction port's register clocks for the port skew.
- The top's hold misses at FF lie inside the gather (``edge_hot``) and
  were held at -7.5 ps by the global route's parasitics: the hold repair
  on the routes needs the routed parasitics, or a larger margin there.



.. ----------------------------------------------------------------------------
.. 28_routed_slew_repair_and_top_clocks.rst  Partition slew repair, top clocks
.. ----------------------------------------------------------------------------

=====================================================================
Run 28: Partition Slew Repair on the Routed Database; Top Clocks
=====================================================================

1. What Ran
===========

Run 27's partition failed sign-off on one data pin, and the top had not
been rebuilt on it. Run 28 mends the partition's data slew in its ECO stage
(commit 75469f0) and rebuilds the partition from its ECO on run 27's
routing, on 10 threads (07:50 to 08:57). The partition's whole ``signoff
run --record`` followed (08:58 to 09:08). The top was then rebuilt from
synthesis on run 28's partition views with four changes to its clock
distribution (section 3): larger LVT clock gates, repeaters on long
buffer-to-buffer clock nets, the clock split on the global routes, and a
balance of the port registers on the global routes. Synthesis and
placement ran on 6 threads (08:58 to 09:11), the stages from the tree on
12 threads (09:40 on; a first tree and global route on 6 threads, 09:12 to
09:32, were redone after an input list fault, section 5).

Two trials ran beside it:

- Trial t28a: the top on run 27's partition views with the scripts of
  commit 25a2de1, synthesis to global route on 4 and 5 threads (07:52 to
  08:23), and analysis sessions on its databases. Its figures are the
  causes in section 3.
- Trial t28b: the partition's ECO with only the nets that its slew repair
  touched routed again, to keep the clock trunk's routes (section 2).

2. Partition
============

Cause
-----

``_266_/A`` is the load of the net ``net13945``: the south-edge input
buffer ``place13952`` (BUFx6f, at SLVT after the ECO's swaps) drives one
inverter 61 um north of it. The global router detoured the net round the
crowded middle of the partition, about 84 um, 61 um of it on M3 (its guides
in run 27's ``5_1_grt.odb``), and the detailed route followed the guides.
The repairs on the global routes judge each net by the global route's
estimate and left this one under their 15% margin, and the ECO's swaps
have no faster twin for an SLVT buffer. Run 27's ECO read 38 pins over its
82.8 ps target on the extracted parasitics before its swaps and 6 after
them, ``_266_/A`` and ``_268_/A`` (its twin net, ``place13954``) among
them.

Mend
----

The partition's ECO now runs ``flow/eco_repair.tcl`` with
``WRF_ECO_REPAIR = slew`` at a 10% margin (81 ps) before the swaps:
``repair_design`` on the extracted parasitics of the routed database,
legalisation, and a detailed route of every signal net from its kept
guides, the clock nets keeping their wires. In run 28 it found 27 nets
over 81 ps and put in 16 buffers. The detailed route ended with no marker.
The extraction after it read 7 pins over 82.8 ps; the swaps (33) took
setup from -3.3 ps to +15.2 ps and left no pin over the target, and the
hold check passed.

Results
-------

The following table compares the partition's whole ``signoff run`` of
runs 27 and 28.

=================================== ============ ============
Figure                              Run 27       Run 28
=================================== ============ ============
Verdict                             FAIL         PASS
Setup at SS (ps)                    +16.1        +16.4
Hold at FF (ps)                     +8.9         +9.4
Data slew at SS, worst (ps)         90.01        82.49
Clock slew at TT (ps)               29.9         29.6
Port skew at SS (ps)                31.8         31.5
Static IR drop, VSS                 n/a          0.62%
Power at TT (mW)                    27.92        27.91
Clock layers, shapes outside M5-M6  72           151
=================================== ============ ============

Sign-off ended in **SIGNOFF PASS wrf_filter** (28 passed). The worst data
slew is 82.49 ps at SS at ``out_data[117]``, 73.3 ps at TT and FF. The
project's checks on run 28's partition:

- ``make check-sdc-limits``: all six runs pass (SS, TT and FF, both
  modes), 8,776 clock pins held to 60 ps.
- Floorplan check: passes (52.9% utilization, 6,456 flops on 6 chains).
- SLVT share: 20.9% (7,383 of 35,329 cells), limit 32%.
- Clock layers: 151 shapes of 93 trunk nets outside M5-M6, pieces of 0.1
  to 2.5 um on M4 beside the pins. The routed database before the ECO
  (run 27's route) read 72 of 50; the ECO's detailed route of every signal
  net added the rest, though the untouched clock nets kept their wires.

Trial t28b routed only the 58 nets that the repair had touched, to keep
the trunk's routes. Its detailed route stopped in its second optimization
iteration with DRT-1231 (``u_outq/entry_g[1].column_g[5].value[6]$_DFF_P_/SI``
has no access point, 1,312 violations left), as the top's did in trial
t21a, so the stage keeps its route of every signal net, and the clock-layer
count of the partition is above run 27's 72.

.. image:: img/wrf_filter_routed_run28.png

3. Top: Causes and Mends
========================

Trial t28a rebuilt the top on run 27's partition with the scripts of
commit 25a2de1, through its global route, and timed it at SS in analysis
sessions on the tree stage's and the global route's databases. Its global
route had no overflow (M6 at 24.1% and M7 at 2.5% of their tracks), setup
-23.5 ps and hold +8.2 ps.

Clock pins over the clock-path limit
------------------------------------

On the global routes 305 clock nets had a load over 60 ps. 289 were
driven by clock gates: 110 ICGx2, 104 ICGx3 and 75 ICGx4, all RVT, the
worst 83.9 ps at the registers of ``u_tags/g_line[54].tag_clk`` (an ICGx3
with 12 registers). The Liberty tables give an RVT ICGx3 60 ps into
11.5 fF at SS. ``cts_gates.tcl`` now sizes the gates at LVT, two steps
larger (ICGx4 up to 6 registers, ICGx5 up to 12, ICGx6p67DC up to 20,
ICGx8DC beyond), which give 34 ps (ICGx5) and 44 ps (ICGx6p67DC) into
11.5 and 23 fF.

16 nets were driven by buffers. The worst two were long buffer-to-buffer
nets: ``clk_core_trunk_1``, the tree's root buffer, stood at (195.9,
142.6) um, 196 um from the port's trunk buffer, with 141 ps at its input;
and the bank feed buffer ``bank_feed_clknet_0_clk_core_trunk_1_net_regs_1``
stood 250 um from the register tree's root buffer, with 216 ps. ``cts.tcl``
now puts repeaters of the trunk cell (BUFx24), one per 100 um, on every
buffer-to-buffer clock net over 150 um, before the partitions and gates are
balanced. In run 28 that was four repeaters on those two nets and the
other bank feed (150 um).

The tree's placement estimate read the same nets 2.8 times slower than the
global route (604 against 216 ps at the bank feed), since the trunk nets
route on M6-M7, so the top splits slow clock nets on the global routes
only: ``grt_repair.tcl`` runs ``flow/clock_split.tcl`` at 52 ps on the
global routes at SS, in up to three rounds, before its repairs. A net
driven by a gate or the port's trunk buffer is left.

Port skew
---------

Sign-off holds every register on a port path within 45.45 ps of
``clk_core``'s mean arrival. Run 26's routed top had ``u_footprint/mat4[23]``
at 459 ps against a mean of 506 ps. On t28a's global route the 389 port
registers of ``clk_core`` lay from 36.2 ps before the mean
(``u_footprint/mat4[23]``) to 18.8 ps after it; the tree's estimate had
put them from 78.3 ps before to 57.4 ps after, so the balance is judged on
the global routes. ``meerkat_wrf/port_balance.tcl``, called from
``grt_repair.tcl`` after the split, measures each port register's latency
as sign-off's SDC helper does (midway between early and late, derates
included) and brings each one more than 30 ps from its clock's mean toward
it: an early register behind a BUFx4 of its own leaf net, a late one onto
its leaf buffer's input net, and a late register behind a clock gate by
moving the gate one buffer level up. The design is then routed globally
again before the repairs, since the legalised buffers left some nets'
routes short of their pins.

Global-route overflow
---------------------

Run 26's global route overflowed by 362 tracks on M6 and M7 near (255,
108) um. Trial t28a's global route on run 27's partition had none, and
neither had the global route of its first repairs. In run 28 the tree
stage's global route had none either; the global route that follows the
split of 128 clock nets and the balance read 474 tracks, 189 on M6 and 285
on M7, one or two tracks over in each of 45 global-routing cells at x =
246 to 279 um and y = 85 to 108 um, over banks 1 and 2 (y = 94 to 178 um)
and the 10 um channel between them and ``u_filter3``, west of the
gather's logic, on nets of ``u_gather`` and of the repairs (431 tracks in
the same area on the second attempt of the stage, section 5). The same
area held run 26's overflow. What the split and the balance add there was
not read further.

4. Top: Results
===============

The following table compares trial t28a, on run 26's clock scripts, with
run 28 at the global route of the tree stage (SS, the global route's
estimate).

=========================================== ============== ==============
Figure                                      Trial t28a     Run 28
=========================================== ============== ==============
Clock nets with a load over 60 ps           305            36
  of them driven by clock gates             289            0
Worst clock-net load slew (ps)              216.4          114.1
Port registers of clk_core from the mean    -36.2 / +18.8  -24.7 / +17.4
Setup / hold (ps)                           -23.5 / +8.2   -33.6 / +0.8
Overflow (tracks)                           0              0
=========================================== ============== ==============

Run 28's worst clock net at that point was ``clk_fabric_trunk_0_net`` (the
port's trunk buffer to the second, 107 um, 114.1 ps), which the split
leaves since its driver hangs on the port. The tree stage put 3,584 hold
cells in (trial t28a: 2,904).

The detailed-route stage then split 50, 45 and 33 clock nets in three
rounds and balanced the port registers. After the split, 64 of
``clk_core``'s port registers were more than 30 ps early and 30 more than
30 ps late (mean 486.0 ps). The late ones hung on two clock gates of the
footprint unit (``u_desc_gate/u_icg_clone6`` and ``clone7``), which moved
one level up and left their leaf buffer without loads. The second round
delayed 32 early registers and the third moved 15 late ones up again, so
the balance oscillated on the footprint unit's gated registers: after the
third round 15 of them were 35.0 to 36.5 ps early, within the 45.45 ps
limit but outside the 30 ps target, and two of ``clk_fabric``'s were
43.1 ps late (limit 62.5 ps). 113 clock pins of ``clk_core`` and 24 of
``clk_fabric`` moved.

The global route after the first repairs overflowed by 405 tracks in the
same area as the route after the balance (``5_2_route.log`` of the fourth
attempt):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M5             1050335        144684           13.78%             0 /  0 /  0
    M6             1008472        253431           25.13%             2 /  1 / 119
    M7             1028546         29978            2.91%             1 /  3 / 286
    Total          6004316       1311593           21.84%             3 /  4 / 405

After the first repairs 392 pins were over their slew limit, 129 after the
second slew repair and 196 after the second repairs. Setup and hold read
-24.8 and -5.7 ps on the global routes after the first repairs and -23.8
and +14.6 ps (TNS -77 ps) after the second, before detailed routing. No
trunk guide lay below M6 for ``clock_guides.tcl`` to lift. Detailed routing
started at 12:21 and ended without a marker at 12:55 (38 minutes of
routing), and the ECO stage started after it.

On that routed database before the ECO, the project's clock-layer check
(``scripts/check_clock_layers.tcl`` on ``5_3_route_pre_eco.odb``, M6-M7)
reads 289 shapes of 75 trunk nets outside the range: wiring of 89 pieces
on M5, 56 on M4, 51 on M3 and 6 on M2 with their vias, up to 20.5 um and
376 um in all, the most on ``clknet_1_1_0_clk_core_trunk_1_net_regs`` (14)
and ``clknet_1_1__leaf_clk_fabric_trunk_1_net`` (12). Run 24's routed top
held 173 and run 26's 212, both after their ECO, whose reroute changes the
count, so the ECO's figure decides the miss.

.. image:: img/meerkat_wrf_routed_run28_pre_eco.png

5. Faults on the Way
====================

- The first tree and global route of the top (09:12 to 09:32) listed
  ``port_balance.tcl`` among the tree stage's inputs, though only the
  detailed-route stage reads it; a change to it made the tree stage
  stale, and both were run again (09:40).
- The first detailed-route stage stopped in the balance: a clock gate's
  pin had taken the name of the procedure's clock argument (STA-0138).
- The second stopped at the first slew repair with RSZ-0074: the split's
  and the balance's legalisation had moved cells off their global routes.
  The design is now routed globally again after the balance.
- The third stopped as detailed routing began, with DRT-0222 on
  ``clkbuf_leaf_0_clk_core_trunk_1_net/Y``: the two gates that the balance
  moved up had been that leaf buffer's only loads. The balance now removes
  a buffer left without loads. The fourth started at 11:26.

6. What Is Open
===============

- The top's ECO, views, whole ``signoff run``, flat timing and ``make
  check-sdc-limits`` were not reached in this run: its last finished
  stage is the detailed route, and the ECO was running when the run
  ended.
- The top's clock layers: 289 shapes before the ECO, above run 24's 173.
- The top's port skew, clock slew at TT and data slew are therefore not
  yet measured on run 28;
  run 26's figures stand in the pending list.
- The partition's clock layers: 151 shapes (run 27: 72), from the ECO's
  route of every signal net. A route of the touched nets alone stopped
  with DRT-1231; taking the wires of the unreachable pins' nets off too and
  routing again was not tried.
- The top's global-route overflow over banks 1 and 2 and the channel south
  of them, after the split and balance and after the first repairs.
- The port balance's oscillation on the footprint unit's gated registers,
  whose moves (a gate one level up, a buffer of about 20 ps) are larger
  than its 30 ps window.
- ``clk_fabric_trunk_0_net``, 107 um from the port's trunk buffer to the
  next, read 114.1 ps at SS on the tree stage's global route; the
  repeaters start at 150 um and the split leaves a net driven from the
  port.
- The partition's flat timing, which runs on both levels, was not run on
  run 28.
- The scan shift simulation passed on run 28's routed partition (6 chains,
  6,456 flops, 1,331 cycles) and on the top's placed database with it (32
  chains, 39,689 flops, 2,347 cycles), not on a routed top.

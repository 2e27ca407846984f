.. ----------------------------------------------------------------------------
.. 17_make_signoff.rst  make signoff in one command, the top rebuilt from synthesis
.. ----------------------------------------------------------------------------

=====================================================================
Run 17: make signoff in One Command, the Top Rebuilt From Synthesis
=====================================================================

1. What Ran
===========

One command, on the committed scripts of ``100c4d6``::

    make signoff FLOW_CORES=12 SIGNOFF_FULL_CORES=12

It ran from 09:03 to 13:16 (252 minutes) and exited with 2, since the
top's run ended in SIGNOFF FAIL and project checks failed. Before it, the
top's results folder was removed, so the top was built from synthesis on
the routed partition's views. The partition's stages were those of run 15, whose results were in
place, so ``wrf_filter-handoff`` only copied its hand-off set; its whole
``signoff run`` then ran beside the top's build (``-j 4``). The top's
``signoff run`` followed the top's hand-off views, then ``make -k checks``.

Three commits landed while the command ran, each before the stage that
reads it: ``004a5d7`` (the ECO's clock-cell rule and hold take-back, and
``WRF_ECO_HOLD_REVERT`` in the top's configuration) at 09:33, before the
ECO stage began at 11:24, and ``467d506`` and ``a8299c1`` (the flat timing
check's count of drivers without parasitics) at 09:57 and 10:42, before
``make checks``. So the run's flow is ``100c4d6`` up to detailed routing
and ``004a5d7`` from the ECO on, and its checks are ``a8299c1``'s. The
content stamps of ``flow/stages.py`` came after it (section 11).

2. Changes Before the Run
=========================

Each change answers a figure of run 16:

- **Clock gates cloned by place.** ``flow/meerkat_wrf/cts_gates.tcl`` halves
  a gate's registers across the longer side of their box until each group
  has at most 32 registers and spans at most 40 um (width plus height,
  ``WRF_GATE_SPAN``). Run 16 grouped by count along the rows, and the
  gather's bank-select gate kept one leaf over registers beside four banks,
  106 um across. On run 16's placed database the widest gated group became
  40 um; in this run the stage made 496 clones (878 gates in all).
- **test_mode repaired at placement.** The flow's SDC holds ``test_mode`` at 0,
  and the placement stage's port buffering and repair leave a constant net
  alone, so the port drove the four partitions unbuffered (1.228 ns at
  SS, run 16). ``flow/meerkat_wrf/resize_pre.tcl`` and ``resize_post.tcl``
  lift the case analysis for the stage's ``repair_design`` alone; in this run
  the port's net was left with two loads (buffers).
- **Upper power grid.** M8 and M9 straps are 2 um wide (the layers' widest)
  on a 9.6 um pitch, and the partitions' own M7 straps stand on 5.4 um. On
  run 16's routed top with its powers, the drop went from 3.50% (VDD) and
  3.78% (VSS) to 2.41% and 1.91% with the bump points that the new grid
  gives (``flow/power_sources.tcl``, files regenerated). The sign-off feeds a
  partition's current into the middle of each of its M6 supply pins, so the
  straps over that line carry it all.
- **ECO.** ``flow/eco.tcl`` leaves cells with a clock output alone (run 16's
  slew swaps had taken 23 clock buffers to faster twins), and
  ``flow/eco_hold.tcl`` takes back the swaps on the worst hold path to each
  endpoint that they lowered, with the other cells on that path's nets and
  the launching register's clock cells, for up to ``WRF_ECO_HOLD_REVERT``
  rounds (top: 4), then writes the database. Without rounds it fails on any
  miss, as before: ``make -f flow/flow.mk eco-hold-bad`` still fails with 20
  endpoints lowered. On a copy of run 16's routed top, the new ECO made
  4,937 swaps (-363.0 to -183.0 ps) and one round took back 46.
- ``make signoff`` runs the partition's ``signoff run`` beside the top's
  build, and the project checks with ``-k``.

3. The Partition
================

``wrf_filter-handoff`` found every stage of run 15 in place and copied its
hand-off set. Its whole ``signoff run`` (``-j 4``, beside the top's build)
ended in **SIGNOFF PASS wrf_filter: 28 passed** (not applicable: frozen,
antenna, rebuilt, levels, goals, faults). Setup +4.6 ps at SS, hold +6.0 ps
at FF, static drop 0.89% on VDD (6.2 mV), now from 570 contact points of
each net (285 in run 15, since the top's M7 straps over the partitions
doubled), router violations 0, DRC 0 on 38 of 189 windows, LVS traced
clean, power 28.36 mW. Utilization stays at 53.5% (the project's 53% is
missed, see section 9).

4. The Top up to Its Tree
=========================

Synthesis, floorplan and placement took 14 minutes. The placement repair
freed ``test_mode`` and left its port net with two buffer loads
(``resize_post``), and inserted 1,223 buffers in 722 nets.

The tree stage took 25.7 minutes on 12 threads. ``cts_gates.tcl`` made 496
clones (878 clock gates in all). ``cts_balance.tcl`` fed the four
partitions at +9, -0, -12 and +1 ps from the free registers' mean arrival
(696.8 ps) and put ``clk_lite``'s registers 2 ps from ``clk_core``'s mean
with 25 delay buffers. The setup repair (200 passes) took 684 s; the hold
repair added 5,202 cells in its first call (405 s), then 13, 3 and none
(4,980 ``HB4xp67_ASAP7_75t_R`` and 238 ``BUFx2_ASAP7_75t_R`` in all,
against 5,526 and 583 in run 16). The stage ended with these figures::

    tns max -72.53
    wns max -19.70
    worst slack max -19.70
    worst slack min 12.86

Run 16's stage ended at -60.8 ps and TNS -2,344 ps. On the tree stage's
database, 24 leaf nets that drive registers span more than 40 um (127 in
run 16) and one more than 100 um (7); no gated leaf is among the 60 widest
clock nets (measured by a probe of the tree database, box of the driver
and its sinks).

.. image:: img/meerkat_wrf_cts_run17.png

5. Top Global Routing
=====================

Global routing without the stage's repairs took 10.5 minutes on 12
threads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              930925        327905           35.22%             6 /  0 / 183
    M3             1237262        405713           32.79%             0 /  3 / 31
    M4              946791        303141           32.02%             5 /  0 / 452
    M5             1036518        213319           20.58%             1 /  2 / 26
    M6              776556        239119           30.79%             3 /  0 / 644
    M7              787944         43558            5.53%             0 /  1 /  3
    Total          5715996       1532755           26.82%            15 /  6 / 1339

1,281 of the 1,339 tracks are horizontal, on 1,104 edges, peak 45 in one
2 um bin (``scripts/congestion_map.py``), over the east bank group as in
runs 15 and 16, and a few at the die's north edge over the gap between the
northern partitions, where the AXI pins come in. Run 16 had 1,033.

.. image:: img/meerkat_wrf_congestion_run17.png

6. Top Detailed Routing
=======================

The detailed router ran 85.9 minutes on 12 threads at a peak of 29.0 GB
(run 16: 62 minutes on 14 threads, part of this run's time was shared
with a CI check of the next commits). Its violations by iteration were
28,234, 7,662, 6,223, 443, 107, 68, 68, 15, 12, 12, 12, 4, 4, and then 2
in every iteration to its last. The two are one short on M6, reported
against VDD and against ``u_filter1``'s obstruction, at (216.92 to 222.06,
265.54) um: ``axi_rdata[21]``'s pin stands on M7 at x = 223.2 um at the
north edge, 6.9 um east of ``u_filter1``'s west edge, and its route jogs
west on M6 across the partition's corner to reach the gap. The AXI pins
are spread over 40 um centred on the 12 um gap (``pins.tcl``), so some
stand over the partitions; this one is the pin that the router did not
bring down over the partition on M7. The flow reports a design area of
90,656 um2 at 80% of the top's rows.

.. image:: img/meerkat_wrf_routed_run17.png

The pictures of this record were drawn from run 17's databases by
``make -f flow/flow.mk meerkat_wrf-image TIMING_STAGE=4_cts`` and
``TIMING_STAGE=6_final`` (``flow/layout_image.py``), and from the global
router's report by ``scripts/congestion_map.py``.

7. Top ECO
==========

The ECO stage's extraction gave -480.2 ps at SS, 407 endpoints below its
10 ps target, 6,334 pins over its 82.8 ps slew target. Its 3,656 swaps (no
clock cell) took setup to -346.4 ps, the gather's row capture
(``u_gather/rrow_data``) still below target. The hold check at FF then
found 184 endpoints below 5 ps with the 3,253 swapped cells, took back 13
swaps in its first round for 24 lowered endpoints, found none lowered in
its second, and wrote the database (183 endpoints below 5 ps are the
routed database's own). The stage passed, and the final stage, the GDS
and the views (one session per corner) followed. In run 16 this stage had
failed and the final stage had used the database before the swaps.

8. Sign-off Runs of the Top
===========================

The top's whole ``signoff run`` within ``make signoff`` (``-j 12``, 43
minutes) ended in **SIGNOFF FAIL meerkat_wrf: 21 passed; failed: macros,
drc, lvs, record; open: routing, ir, slack, clocks, electrical**:

- ``macros`` and ``drc`` failed only on their pending rows of run 16: every
  item of their own passed. The top's database now holds the routed
  partition's LEF, and the deck found no marker on its 241 sampled windows
  (run 16's M4 spacing is gone with the new routing).
- ``lvs`` failed on the short of section 6, which had no pending row.
- ``record`` failed because the figures moved from run 16's
  (``runs/signoff.csv``): cell area 11,566 um2 against 11,257, excepted
  endpoints 6,752 against 6,694, hold -256.7 ps against -90.6 ps.

The open items, each under its pending row of run 16:

- slack: setup -346.5 ps at SS (``u_gather/g_bank_out[6].out_q[108]`` to
  ``u_gather/rrow_data[88]``; 228 endpoints, TNS -23.74 ns) and -75.0 ps
  at TT; hold -256.7 ps at SS (``u_gather/u_bank6/u_ram/rd_out[108]`` to
  ``u_gather/g_bank_out[6].out_q[108]``, 91 endpoints, the same in shift),
  -171.9 ps at TT and -163.0 ps at FF.
- clocks: slew 202.4 ps at TT at ``u_gather/bank_read[5]/CLK``, 8 of 13,878
  clock pins over 60 ps (run 16: 419.8 ps, 93 pins). The port skew of
  ``clk_core`` passes (run 16: 89.9 ps against 45.5 ps).
- electrical: 3,704 pins over 90 ps at SS, 1,914 at TT, 1,562 at FF (run
  16: 5,803 at SS), worst ``u_filter3/scan_in[0]`` (0.696 ns) and
  ``u_gather/_14752_/A2`` (0.620 ns); the partitions' ``test_mode`` pins are
  no longer among them.
- ir: 3.17% on VDD (22.2 mV at ``clkbuf_5_30__f_clk_core_regs``, 269.0,
  180.1 um, the band's top row under ``u_filter1``); VSS passes.
- routing: the short.

Everything else passed: bench 17 of 17, coverage, mutants, equivalence,
gate simulation 24 of 24, crossings, structure, power (225.77 mW),
parasitics, corners, constraints and exceptions.

With the pending file corrected (the macros and drc rows removed, an lvs
row for the short, every other row with run 17's figure), a second whole
run of the same database, on its own folder::

    signoff run signoff/meerkat_wrf.toml -j 10 --record --out build/signoff/meerkat_wrf.run2

ended in **SIGNOFF OPEN meerkat_wrf: 23 passed; open: routing, ir, lvs,
slack, clocks, electrical** (not applicable: frozen, antenna, rebuilt,
faults, and record, which ``--record`` renews: ``runs/signoff.csv``). Its
figures are the first run's.

9. Project Checks
=================

``make -k checks`` ran after the top's sign-off (from 12:27 to 13:16):

- reset simulation: PASS, no X or Z on 21 outputs.
- scan shift: PASS at both levels: the top 32 chains, 39,688 scan flops,
  2,346 shift cycles; the partition 6 chains, 6,456 flops, 1,331 cycles.
- flat timing: FAIL on slack only, as sign-off: setup -346.45 ps at SS
  (TNS -24.03 ns), hold -256.67 ps at SS and -162.99 ps at FF; in every
  run 3,987 drivers are without parasitics, all of them without a load
  (0 with a load, limit 16). Run 16's 3,788 were of the same kind: the
  interface's 31 unread inputs, 2,826 dummy loads of the trees, 912 unused
  read bits of the banks and windows, and 19 top buffers that drive
  nothing. The check now sorts the listing by load and limits the drivers
  with one; on a bad input (the partition's SPEF read as the top's) it
  fails with 69,787 drivers with a load.
- floorplan check of the partition: FAIL on utilization only, 53.5%
  against 53%.
- SLVT share: PASS, partition 20.7%, top 13.5% (limit 32%).
- derates: PASS, 12 factors as graded at both levels, both modes, SS and FF.
- bank-to-window latency: PASS, 5 cycles (limit 6).
- clock layers: FAIL at both levels: the partition 131 shapes of 71 trunk
  nets outside M5-M6, the top 9,864 shapes of 1,667 trunk nets outside
  M6-M7 (its clock nets are routed on M2 to M7).

10. Cause of the Top's Timing Misses
====================================

The hold miss at SS is the same path as the worst setup path's launch, in
the gather's bank-output registers. From the sign-off's hold report at SS:
bank 6's clock pin is reached at 0.712 ns (its own ``BUFx12`` off the
register tree), and the capturing register
``u_gather/g_bank_out[6].out_q[108]`` at 1.166 ns. On that register's
branch, after ``clkbuf_4_8__f_clk_core``, two repair buffers on the clock
net (``wire59501``, ``wire59500``: 48 and 113 ps with 41 and 35 fF), the
leaf buffer ``clkbuf_leaf_182_clk_core`` (141 ps including its input wire),
the clock gate clone ``u_gather/g_bank_out[6].u_out_gate/u_icg_clone2``
driving 29 fF with a 243 ps slew to its first buffer (153 ps), and the last
leaf's 59.5 ps of wire with a 179 ps slew at the register. The same
branch launches the worst setup path, 1.166 ns late, so the row capture in
``u_gather/rrow_data`` misses by 346 ps. The tree stage, with placement
parasitics, had put these paths at -19.7 ps of setup and +12.9 ps of hold:
the clock wires in the bank region came out far longer once routed. On the tree stage's database the branch already runs back and forth: the
repair buffers stand at x = 244.7 and 310.9 um, the leaf buffer at 351.6
um beside the gate clone (351.6, 123.4 um), the gate's first buffer 22 um
back west at 329.8 um, and the register at 352.3 um (a probe of
``4_cts.odb``; instance origins). How much of the routed delay comes from
that layout and how much from detours in global routing's overflow over
the bank group was not yet traced.

11. Changes After the Run
=========================

Committed after the run, for the next one:

- **Content stamps** (``flow/stages.py``). Each stage records a stamp over
  the previous stage's stamp and its own inputs (scripts, its section of
  the level's ``config.mk``, and for synthesis the RTL, constraints and, at
  the top, the partition's views). ``make`` and ``make signoff`` first
  remove the results of every stage whose stamp no longer matches, so a
  kept build folder under a checkout laid anew redoes only what changed.
  Results without a stamp are redone, so the next ``make signoff`` rebuilds
  both levels: the partition's scripts (ECO, tree repair, routing) have
  changed since run 15. ``tests/unit/stages_test.py`` (in ``make unit``)
  checks six cases and fails when the config sections are not hashed.
- ``make early`` works in ``build/flow-early``: it wrote the placed
  partition's abstract over the routed views in ``build/flow`` and
  synthesized the top there.
- The flat timing check counts drivers without parasitics by their load
  (section 9).

12. Open
========

Each in ``signoff/pending`` with its figure:

- The top's setup (-346.5 ps) and hold (-256.7 ps at SS) in the gather's
  bank-output branches (section 10). The next step is to find what
  stretches those clock wires once routed, at the tree database and after
  global routing, before another full run.
- Clock slew 202.4 ps at TT on 8 pins; 3,704 pins over the slew limit at
  SS, the worst at ``u_filter3/scan_in[0]``; the top has no repair after
  global routing.
- Static drop 3.17% on VDD, at the band's top row under ``u_filter1``. On
  run 16's database the new grid had given 2.41% at the same place.
- The short of ``axi_rdata[21]`` (routing, LVS): the AXI pins over the
  partitions need a route down over the partition on M7 that the router
  did not take for this one.
- Global routing overflow (1,339 tracks) at the east bank group; clock-layer
  rule at both levels; partition utilization 53.5%.

Noticed and left:

- 19 top buffers drive nothing (for example ``clkbuf_0_u_fill/beat_clk``,
  ``delaybuf_49_clk_core``, ``wire58931``, found on run 16's netlist), and
  ``row_header`` and ``test_mode`` have no load inside the partition (the
  partition's RTL says why).
- The detailed router took 64 iterations where run 16's took 19.
- The next ``make signoff`` rebuilds both levels from synthesis, since no
  result has a stamp yet. In this run the top took 2 hours 40 minutes from
  synthesis to its views; the partition's whole build was not timed in one
  piece.

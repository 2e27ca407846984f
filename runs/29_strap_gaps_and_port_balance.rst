.. ----------------------------------------------------------------------------
.. 29_strap_gaps_and_port_balance.rst  Run 28's top finished; run 29's top
.. ----------------------------------------------------------------------------

==========================================================================
Run 29: Run 28's Top Finished; Strap Gaps, Port Balance Steps, ECO Hold
==========================================================================

1. What Ran
===========

Run 28's top had reached its detailed route when its session ended. Its
ECO, final stage, views and hand-off ran from the stage stamps on 12
threads (12:56 to 14:17), and its whole ``signoff run --record`` on 6
threads (14:17 to 15:03), with the project's ``make check-sdc-limits`` in
both modes, ``make check-flat-timing``, the floorplan and SLVT checks and
the scan shift simulation on it. Section 2 gives its figures.

Run 29 rebuilt the top from its global-route stage on run 28's tree and
run 28's partition, on 12 threads (14:07 to 17:09, stopped in its final
stage, section 5), with three changes
(sections 3 to 5): the gcells under the supply straps' gaps closed to the
global router, the port balance moved in buffer sizes, and the ECO's hold
repair worked to 20 ps. The partition is run 28's and was not rebuilt.

Three trials ran beside it, in analysis sessions of two or three threads:

- Trial t29a: run 28's routed netlist (``5_3_route_pre_eco.odb``) routed
  globally again with its wires taken off, with and without the strap
  gaps closed, and once with ``pin_access`` first as in the stage
  (section 3).
- Trial t29b: the split and the port balance of the detailed-route stage
  on run 28's tree-stage global route, with the balance's size steps
  (section 4).
- Trial t29c: the same on run 29's global route, with each split round
  routed globally before the next and repeaters on the long clock nets
  that the split leaves, against the stage's own script (section 7).

2. Run 28's Top
===============

The ECO's repair on the extracted parasitics (``5_4_eco_repair.log``)
started from setup -23.2 ps and hold +2.0 ps, swapped 74 cells' threshold
for setup and put in 11 hold buffers, which left no endpoint under 8.3 ps.
Its detailed route of every signal net (65,576 nets; the 2,060 clock nets
kept their wires) ran 37 minutes and ended with no marker. On the new
extraction 7 endpoints were under the 10 ps setup target (worst -3.1 ps);
371 swaps took setup to +11.1 ps, and 745 pins read over the ECO's 82.8 ps
slew target. The hold check at FF found 34 endpoints under 5 ps, none of
them lowered by the swaps, the worst -9.3 ps.

The whole ``signoff run`` ended in **SIGNOFF FAIL meerkat_wrf** (26 passed;
failed: slack, clocks; open: electrical):

- Setup +11.1 ps at SS (``u_reset_core/retime2`` to a clock gate's enable),
  +168.1 ps at TT and +213.9 ps at FF.
- Hold at FF -7.7 ps in both modes, on 19 of 31,060 endpoints (-79.8 ps
  in all), all of them input-port paths from ``desc_data`` to
  ``u_footprint``'s ``tag`` and ``pos_x`` registers; +13.9 ps at SS and
  +12.4 ps at TT.
- Port skew of ``clk_core`` 43.3 ps at SS (``u_merge/pred_data_n[66]``),
  36.4 ps at TT and 36.7 ps at FF (``u_footprint/tag[1]``), limit 45.45
  ps; ``clk_fabric`` 43.2 ps at SS (limit 62.5 ps). The clocks check failed
  only on the pending row that run 26's miss had left, under which nothing
  fails any more. Clock slew at TT 35.9 ps on 13,879 register clock pins.
- Data slew over 90 ps on 199 pins at SS, 121 at TT and 118 at FF (run 26:
  217, 114, 103), the worst ``pred_data[105]`` at 315.0 ps.
- Static IR drop 1.62% (VDD) and 1.71% (VSS), limit 2%; power 222.2 mW at
  TT; DRC (241 of 1,204 windows), LVS and the routing check pass.

The project's checks on it:

- ``make check-sdc-limits``, functional mode: 264 pins over the SDC's
  limits at SS, 86 of them on clock paths; 145 and 41 at TT; 140 and 38 at
  FF. The worst clock pin is ``clk_core_branch_1_split0/A`` at 206.85 ps
  at SS (section 7). The first run of the check stopped on a line that it
  could not parse, the timer's known warning on ``clk_lite`` (STA-1062),
  which the timer prints into the report at the top;
  ``scripts/sdc_limits.tcl`` now passes over that one line, as the rule's
  log filter already did, and the check still fails on its bad input
  (``make check-sdc-limits-bad``). The shift mode reads the same counts at
  each corner.
- ``make check-flat-timing``: setup +11.06 ps at SS, hold +13.92 ps at SS;
  at FF hold -7.70 ps in both modes (TNS -79.76 ps), as in sign-off.
- Clock layers: 290 shapes of 75 trunk nets outside M6-M7 (before the ECO
  289): 90 on M5, 56 on M4, 51 on M3 and 6 on M2, with their vias.
- Floorplan check: passes (79.8% utilization, 13,865 of 13,879 flops on 8
  chains, ``pin_access`` and ``keepout`` among the items). SLVT share:
  10.4% (6,830 of 65,845 cells).
- Scan shift simulation (``make check-scan-sim``) on the routed top with
  the routed partition: passes, 32 chains, 39,689 scan flops, 2,347 shift
  cycles (run 26's routed top read the same).

3. Strap Gaps
=============

Cause
-----

On run 28's routed top before its ECO, the clock-layer check read 289
shapes of 75 trunk nets outside M6-M7 (section 2 gives the figure after
the ECO). 81 of the pieces were vertical runs of over 1 um on M5 or M3,
and 57 of those lay within 0.6 um of a pair of the top's M7 straps, where
a uniform spread over the strap pitch would put 22% of them; of the 35
horizontal runs over 1 um on M4 or M2, 25 lay within 0.6 um of an M6
pair (35% by chance). An example:
the trunk net ``clknet_4_12__leaf_clk_core_trunk_1_net`` has an M7 guide in
the gcell column x = 57.00 to 57.57 um from y = 99.75 to 114.0 um, and its
wire runs on M5 at x = 57.27 um over that length instead. The strap pair
there is VSS at x = 56.808 to 57.352 um and VDD at 57.480 to 58.024 um; no
signal wire lies on M7 in that column. The pair is 0.544 um straps 0.128
um apart, so the column holds no legal M7 track, yet the global router
counts the tracks whose centre lines fall in the gap (57.392 and 57.456 um)
as free. The M6 pairs (0.288 um, 0.096 um apart) do the same for rows:
``clknet_1_1_0_clk_core_trunk_1_net_regs`` has an M6 guide in the row y =
163.59 to 164.16 um, under the pair at 163.449 to 164.121 um, and its wire
runs on M4 along it for 18 um.

In a new global route of that netlist (trial t29a), 54 of 1,218 long M7
guides of clock nets and 109 of 1,781 long M6 guides lay in a gcell column
or row that holds a strap gap.

Mend
----

``flow/meerkat_wrf/strap_gaps.tcl``, called from ``grt_pre.tcl`` once in
each session, gives every gcell column (M7) or row (M6) that holds the
middle of a gap under 0.2 um between two supply straps no capacity, along
the length that both straps share (``WRF_GRT_STRAP_GAP_LAYERS = M6 M7``).
The router's region adjustment takes a share of the region's tracks in a
region's first and last gcell, which for a full adjustment is none
(``GlobalRouter::computeRegionAdjustments``), so each region runs from the
gcell before the gap to the gcell after it and one gcell beyond the
straps' ends. A first version with regions inside the gap changed nothing,
for that reason. The script computes the gcell size as the router does (15
times the mean track pitch of M2, 0.57 um) and stops where a global route
stored in the database has another. It closes 191 gaps on M7 and 50 on M6.

On run 28's routed netlist (trial t29a) the global route with the gaps
closed leaves no long clock guide in a gap column or row (3 signal guides
on M6, against 115), keeps no overflow, and takes 0.6% of M7's and 2.1% of
M6's resources. ``pin_access`` ahead of the route changed nothing there.

In run 29 the tree stage's global route, with the gaps closed, kept no
overflow (M6 at 24.9%, M7 at 2.6% of their resources), and so did the
detailed-route stage's route after the split and balance. On run 29's
routed database before its ECO the clock-layer check reads 207 shapes of
72 trunk nets outside M6-M7 (run 28: 289 of 75): 69 pieces on M5, 41 on
M3, 37 on M4 and 8 on M2 with their vias, 318 um in all (run 28: 376 um),
the longest 50.1 um on M5 (``clk_core_trunk_0_net`` at x = 133.06 um).

The mend did not reach the rest. Of the 61 vertical pieces over 1 um, 38
still lie within 0.6 um of an M7 strap pair, and of the 33 horizontal
ones 24 lie within 0.6 um of an M6 pair; the pieces now run beside or
under one strap of a pair rather than in its gap. The 50.1 um piece lies
at x = 133.06 um, just west of the VDD strap at 133.080 to 133.624 um, in
the gcell column x = 132.81 to 133.38 um, whose M7 tracks west of the
strap the global router counts but the strap's wide-metal spacing takes.
The next step is the same adjustment over every gcell that a strap pair
and its spacing reach on M7, where the layer carries 3% of its tracks; on
M6, the only horizontal layer over the banks, that would take about a
quarter of the rows there, and was not tried.

4. Port Balance
===============

Cause
-----

Run 28's balance oscillated on the footprint unit's gated registers
(run 28's record, section 4): the late gates moved one level up, their 15
registers then read early behind a new buffer of their own, then late, and
the third round moved them back onto the gate's net, where they ended 35.0
to 36.5 ps early. Two of ``clk_fabric``'s registers did the same and ended
43.1 ps late. Each move (a gate one level, a BUFx4) is larger than the
60 ps window that a 30 ps target leaves.

Mend
----

``port_balance.tcl`` now moves a balance buffer of an earlier round in
sizes of ``WRF_PORT_BALANCE_SIZES`` (BUFx3, BUFx4, BUFx6f, BUFx8, BUFx12f,
all LVT) before its registers move again: a size up where they read late,
a size down where they read early. Only at either end of the list does a
register move back up or get a buffer in series. The stage allows six
rounds (``WRF_PORT_BALANCE_ROUNDS``). On run 28's tree-stage global route
(trial t29b) the balance ended in its fourth round for ``clk_core`` and its
third for ``clk_fabric`` with no port register outside 30 ps; the late
gate's buffer went from BUFx4 to BUFx6f.

In run 29's detailed-route stage the split took 53, 44 and 33 clock nets
in three rounds; the balance then ended in its fourth round for
``clk_core`` (57 early and 30 late by over 30 ps in the first, none in the
fourth; 92 clock pins moved, one balance buffer sped up to BUFx6f) and in
its third for ``clk_fabric`` (17 early in the first; 19 pins moved), with
no port register listed outside 30 ps.

5. The ECO's Hold Margin
========================

Run 28's top missed hold at FF by 7.7 ps on 19 input-port paths
(section 2). The ECO's hold repair had left no endpoint under 8.3 ps on
the extracted parasitics before its detailed route of every signal net;
after that route the flow's own FF check read 34 endpoints under 5 ps, the
worst -9.3 ps at ``u_footprint/tag[6]$_DFF_P_/D``. The route moved hold by
more than the margin on those paths: ``desc_data[46]`` reaches the
register through six repair buffers, 99 ps at FF, against a clock 94 ps
later at the register than at sign-off's reference register. The top's
ECO repair now works to 20 ps (``WRF_ECO_REPAIR_HOLD_MARGIN``, the top's
``config.mk``). The partition's ECO is unchanged.

On run 29's routed top the repair at 20 ps found 8,081 endpoints under
the margin (the worst at -6.4 ps) and put in 7,652 hold cells (3,031 in
the database before it, 10,683 after; +0.9% of the area); it could not
raise every endpoint (RSZ-0064), and the worst stayed at +0.15 ps
(``u_footprint/mat1[6]$_DFF_P_/D``). Legalising the new cells moved
15,715 instances (up to 18.2 um), so the wires of 13,943 nets came off
with the touched instances and those of 44,168 more for the route of every
signal net, which ran 41 minutes (run 28: 37) and ended with no marker.
On the new extraction the ECO read setup -3,368.3 ps at SS, 387 endpoints
under its 10 ps target, all the worst of them u_gather's rotation
registers (``u_gather/rrow_data[1]$_SDFF_PP0_/D`` -3,244.6 ps after the
swaps), and 2,779 pins over its 82.8 ps slew target. 2,198 swaps left
setup at -3,246.0 ps; the hold check then found no endpoint under 5 ps.
The path to ``rrow_data[1]`` was traced back through nine cells to
``u_gather/bout_header``, one of them a
hold cell, with no chain of delay cells on it; why it reads three
nanoseconds slow was not read further.

Run 29's top was stopped in its final stage, and its sign-off was not
run: with the ECO's own timing three nanoseconds short it could not be
signed off, and a new ECO from its routed database with the 8 ps margin,
its final stage and a whole sign-off did not fit in the session. The top's
ECO repair is back at 8 ps (commit 834044a); the margin that the reroute
needs was not found.

6. Results
==========

The following table compares run 28's top, finished and signed off in
this session, with run 29's, stopped after its ECO. Run 28's figures come
from its whole ``signoff run`` (setup at SS, hold at FF), run 29's routed
ones from its ECO's own extraction at SS.

============================================== ============== ==============
Figure                                         Run 28         Run 29
============================================== ============== ==============
Overflow, tree stage's global route            0              0
Overflow after the split and balance           474            0
Overflow after the first repairs               405            1,113
Port registers of clk_core outside 30 ps (GR)  15             0
Setup / hold on the global routes, last (ps)   -23.8 / +14.6  -15.3 / -2.5
Clock layers before the ECO (shapes, nets)     289, 75        207, 72
Clock layers after the ECO (shapes, nets)      290, 75        not run
Setup after the ECO (ps)                       +11.1          -3,246.0
Hold at FF after the ECO (ps)                  -7.7           not run
Port skew of clk_core, SS / TT / FF (ps)       43.3/36.4/36.7 not run
Data pins over 90 ps at SS                     199            not run
============================================== ============== ==============

Run 29's global route after the first repairs overflowed by 1,113 tracks
(644 on M6, 469 on M7), against 405 in run 28; the global router's own
report of it gives one track over in each of two gcells, at y = 107.73 to
108.30 um over banks 1 and 2, and the three-dimensional figure was not
mapped. The closed gaps take 2.1% of M6's resources, and M6 is the only
horizontal layer over the banks, where the repairs' buffers add nets; the
tree stage's and the balance's routes, before those buffers, had none.
Detailed routing of run 29 ended with no marker (15:54).

.. image:: img/meerkat_wrf_routed_run28.png

7. Top Clock Slew: Cause, and a Mend Not Yet Run
================================================

Cause
-----

On run 28's routed top, the worst clock pins at SS (SS extraction of its
sign-off) sit on nets that the split on the global routes made longer. The
split moves some loads of a slow clock net to a copy of its driver, which
hangs on the driver's own input net. ``clk_core_branch_1_net`` read 70.6
ps at ``clk_core_branch_2/A`` in the first round, and its copy
``clk_core_branch_1_split0`` went to its moved load's place, 198 um east
of the port's trunk buffer ``clk_core_trunk_0`` (x = 1.2 um), on the net
that buffer drives. Routed, that net reads 206.9 and 205.5 ps at the two
copies' inputs and 172.2 ps at ``clk_core_branch_1/A``. The copies
``clkbuf_4_7__f_clk_core_trunk_1_net_split0`` (166 um from its driver,
143.7 ps) and ``clkbuf_4_9__f_clk_core_trunk_1_net_split0`` (146 um, 129.3
ps) are the same case one level down, and the leaf buffers' copies on
``clknet_4_8__leaf_clk_core_trunk_1_net`` load that net to 92 to 102 ps.

The split's later rounds do not see it: after each round the stage
estimates the parasitics on the global routes, and the stored route of the
net above does not reach the new copy, so the estimate misses the new
branch. The copy on a net that the port's trunk buffer drives can't be
split again in any case (the split leaves a driver that hangs on a net the
port drives).

Mend, not yet run
-----------------

Trial t29c ran the detailed-route stage's split and balance on run 29's
global route twice, and routed the result globally as the stage does:

- with the stage's script, the global routes read 69 clock pins over 60
  ps at SS, the worst 236.3 ps at ``clk_core_branch_1_split0/A``; the
  three rounds split 53, 44 and 33 nets;
- with each round's splits routed globally before the next round (an
  incremental route around each round) and then repeaters of the trunk
  cell on every buffer-to-buffer clock net over 100 um, one per 100 um, as
  the tree stage puts them on nets over 150 um, the rounds split 53, 16
  and 7 nets, 6 repeaters went in, and 5 clock pins read over 60 ps, the
  worst 77.9 ps, all on the port trunk buffer's net (``clk_core_branch_1``
  at 99 um) and the tree root's net.

The mend was found after run 29's detailed-route stage had started, and a
new run of that stage, its ECO and sign-off did not fit the session, so run
29 ran without it. It is in the flow from commit 68366d0
(``meerkat_wrf/grt_repeaters.tcl``, ``WRF_GRT_REPEATER_REACH = 100``) and
has not been run through detailed routing; the stage stamps make the
next ``make`` rebuild the top from its detailed-route stage.

8. What Is Open
===============

- The top is not signed off. Its last whole ``signoff run`` is run 28's
  (section 2): hold at FF -7.7 ps on 19 input-port paths, data slew over
  90 ps on 199 pins at SS.
- The margin of the top's ECO hold repair: 8 ps left run 28's top 7.7 ps
  short after the reroute of every signal net, and 20 ps wrecked run 29's
  setup. A reroute of the touched nets alone, which the partition's trial
  t28b and the top's trial t21a stopped with DRT-1231, would keep the
  repaired paths' routes; taking the unreachable pins' nets' wires off too
  was not tried.
- The top's clock pins against the SDC's 60 ps clock-path limit: 86 at SS,
  41 at TT and 38 at FF in both modes on run 28 (section 7). The mend is in
  the flow and not yet run.
- The top's data slew: 264 pins over the SDC's limits at SS, 178 of them
  data pins (sign-off: 199 over 90 ps), the ``pred_data`` ports beyond the
  banks up to 315 ps.
- The top's global route after the first repairs: 405 tracks in run 28,
  1,113 in run 29, over banks 1 and 2.
- The clock layers: the top's 290 shapes on run 28 (bar 173); run 29's
  207 before its ECO. The gaps' mend reached the pieces in the gaps, not
  those beside one strap of a pair (section 3). The partition's 151 (bar
  72) are unchanged.

.. ----------------------------------------------------------------------------
.. 19_bank_arrangement.rst  Partition area, bank arrangement and clock trials
.. ----------------------------------------------------------------------------

=====================================================================
Run 19: Partition Area, Bank Arrangement and Top Clock Trials
=====================================================================

1. What Ran
===========

Run 19 takes the partition's utilization and clock-layer misses and the
top's global-route overflow at their causes. Partition trials p19 to p19e
ran to global routing in ``build/flow-p19`` and ``build/exp``, one of them
on to detailed routing, and the partition was then rebuilt from synthesis
in ``build/flow`` with the changes of section 2 and signed off. Top trials
t19c to t19g ran the tree and global-route stages in ``build/exp`` on run
18's partition views, t19c, t19d and t19g on a placement of the full top of
run 18 or t19e, and t19e from the floorplan with the bank arrangement of
section 4. Every run used 3 to 8 threads beside the others.

2. Partition Area
=================

The final database of run 18 was at 53.14% against the 53% target, about
23 um2 of cells over. Its global route's repair alone had added 457
buffers, and the tree stage's hold repair 1,729 BUFx2 (126 um2). The trials
below changed one thing at a time; the area is the design area that the
flow reports after the global route's repairs, which in run 18 equalled the
final database's.

===== ===================== ====== ======== =============== ============ ==========
Trial Pins                  Slew   Hold     Hold cells      Repair bufs  Area (um2)
                                   cells                    (global rt)
===== ===================== ====== ======== =============== ============ ==========
18    90 um window          15%    BUFx2    1,729           457          8,705
p19   45 um window          10%    BUFx2    1,777           584          8,749
p19b  45 um window          10%    delay    999 HB4, 126    503          8,715
p19c  90 um window          10%    delay    970 HB4, 33     361          8,652
===== ===================== ====== ======== =============== ============ ==========

The kit's delay cells, freed for the hold repair alone as at the top, give
more delay for their area than BUFx2, and took 34 um2 off on one placement.
A 10% slew margin in place of 15% left the global route 100 fewer repair
buffers, since the ECO on the routed database repairs slew to the 90 ps
limit less 8% anyway. The 45 um pin window of p19 and p19b, tried for the
top's congestion (section 4), lengthened the partition's own wiring by 4.5%
(332,948 um against 318,704) and cost 30 to 60 um2 and 39 ps of setup at the
global route (-135.6 ps before its repair, against -96.5), so the window
stays at 90 um. The partition rebuilt with p19c's settings ends at **52.8%**
(check-floorplan on ``6_final.odb``, every item passing).

3. Partition Clock Layers
=========================

The rebuilt partition still fails the clock-layer rule: 106 shapes of 49
trunk nets lie outside M5-M6 (run 18: 124 of 51). The longest are whole
routes on M4::

    FAIL  clock_layers           106 shapes of 49 trunk nets outside M5-M6
          clknet_2_2__leaf_clk_core on M4 at (124.27, 22.46) to (156.79, 22.49)
          clknet_leaf_12_clk_core on M4 at (146.40, 58.94) to (189.53, 58.97)

The global router puts them there. On p19c's global route, five trunk nets
carry M4 guides that run over several gcells away from any pin, up to 10
um each, although their sigType is CLOCK, none of their loads is a register
clock pin, and none of their cells moved after the tree (a probe compared
every instance location of ``4_cts.odb`` and ``5_1_grt.odb``). The layer
range that the router gives a net in ``GlobalRouter::getNetLayerRange``
(OpenROAD source) only raises the clock minimum, so the pieces come from its
later layer assignment. The tree's non-default rules are not the cause: with
them taken off (p19d) 15 nets had such guides.

Trial p19e lifted them before detailed routing (``flow/clock_guides.tcl``):
each guide of a trunk net below the clock range that spans more than one
gcell moves to the range's layer of its direction, with a stack of the
range's layers at its ends, while single-gcell guides, the pins' access
stacks, stay. On p19c's global route it moved 27 guides of 7 nets, and
the detailed router ended with no violations. The
clock-layer check on that routing found 75 shapes of 50 trunk nets (106 of
49 without the lift), the longest 2.7 um instead of 43 um, all of them the
router's own pin-access jogs on M2 to M4 beside the pins: 45 lie beyond
1.5 um of a pin and 23 beyond 2.5 um. A second form that also moved the
single-gcell guides touching no pin stopped the detailed router at once::

    [ERROR DRT-0218] Guide is not connected to design for net clknet_2_0__leaf_clk_core

and was taken back. The partition was routed again from its global route
with the first form (section 6).

4. Top Congestion and the Bank Arrangement
==========================================

The top's overflow has stayed at 1,200 to 1,500 tracks since run 15, all
but 18 of run 18's 939 overflowed gcell edges horizontal, and 485 of them in
one 10 um column, x = 290 to 300 um, over the western bank next to the
gather, where a gcell has 6 horizontal tracks (M6 alone crosses a bank).
Counted on the placed top, 1,344 nets cross x = 300 um, 954 of them the
gather's own: the read data of all four western banks, whose pins all lay
west of that cut, the row bus back to the band's middle, the write data and
bank control, and the prediction port. The eastern group, with no row bus,
overflowed by 2 tracks.

The banks are therefore placed three west of the gather and five east of
it, the two beside the gather facing it with their pins (plan, section
8.2). The western group's worst cut then carries the read data of two banks
instead of four, about 790 nets against 1,040, and the eastern group's about
800 as before. Trial t19e ran the top from the floorplan with it.

===== ================================ =========== ========= ========= ==========
Trial Change                           Tree stage  Overflow  Global    Global
                                       setup/hold            route     route
                                       (ps)                  setup     hold
===== ================================ =========== ========= ========= ==========
18    full top of run 18 (reference)   -55.6/+13.1 1,207     -292.1    -61.5
t19c  bank group's own tree            -35.5/+14.1 1,375     -345.6    -127.3
t19e  three banks west, five east      -68.3/+14.9 195       -112.0    -52.7
===== ================================ =========== ========= ========= ==========

The global route's timing comes from ``flow/meerkat_wrf/grt_post.tcl``, which
now reports it, or for run 18's top from a probe with the same parasitics.
TNS at the global route fell from -37.8 ns to -10.1 ns, and the stage took
9 minutes instead of 17.

5. Top Clock Trials
===================

Trial t19c gave the bank group a tree of its own, rooted at its sinks'
centre and fed from the trunk by two BUFx24. It made things worse: its
trunk ran over the same crowded M6, and the global route clocked the banks'
output registers 149 ps later on average than the tree stage's estimate
(run 18: 102 ps). It was taken out.

Trial t19d repaired timing at the global route with its parasitics, on run
18's full top. Setup swung between -198 and -306 ps over 110 passes, and
the incremental route then stopped the stage::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (625, 149) usage=65535 limit=3400

The repair was taken out of ``grt_post.tcl``, which keeps its report.

On t19e the worst setup path at the global route still runs from a bank's
output register to the rotation stage (``g_bank_out[7].out_q[96]`` clocked
at 725.7 ps to ``rrow_data[196]`` at 513.4 ps), and the worst hold from
bank 0 to its output registers (-50.9 ps). The gates' tree reaches the bank
group from two branch buffers at x = 200 um over nets of 206 and 247 um,
because its branch points follow the gates' density, which is highest in
the register file at the west end. On ``clknet_4_11__leaf`` (8 loads) the
tree stage estimated 114 ps for the buffer and net, the global route 184 ps.

Trial t19f built the gates' tree from clusters of two gates within 10 um
instead of eight within 25 um. The tree stage read -25.8 ps and the global
route -106.2 ps setup and -33.7 ps hold, but overflow rose to 398 tracks
and the clock slew at SS to 196.8 ps on one pin, and the bank registers
still came 63 ps late on average, so it was not taken.

Trial t19g hangs each bank's output gates on the bank's own buffer
(``WRF_CTS_BANK_GATES``, ``flow/meerkat_wrf/cts.tcl``), so that the bank
and its output registers share their clock path up to it, and takes the
gate-tree buffers that are left without loads out again. The gates are no
longer moved by the balance, so the registers follow their bank by the
gate's delay. The table below compares it with t19e at the global route.

===================================== =========== ===========
Figure at the global route            t19e        t19g
===================================== =========== ===========
Setup at SS (ps)                      -112.0      -152.2
Hold at SS (ps)                       -52.7       -27.3
TNS (ns)                              -10.1       -12.2
Overflow (tracks)                     195         221
Registers beyond 25 ps of the tree    3,895       2,415
Bank output registers, mean / worst   55.0 / 106  37.0 / 79
later than the tree's estimate (ps)
===================================== =========== ===========

The bank's hold improved and the global route tracks the tree better, but
the output registers now launch later: the worst setup path runs from
``g_bank_out[1].out_q[12]``, clocked at 753.3 ps, to the rotation stage.
Trial t19h hangs the bank's buffer, and with it the gates, three levels
above the nearest register's leaf instead of two (``WRF_CTS_BANK_LEVELS``).
At the global route it reads setup -118.8 ps, hold -12.7 ps and TNS -9.2
ns, with 200 tracks of overflow, 2,970 registers beyond 25 ps of the tree's
estimate and the bank output registers 45.4 ps later on average (66.3 at
most). Its tree stage read -66.6 ps and +10.6 ps with 3,450 HB4xp67 and 152
BUFx2 for hold. The flow takes t19h's settings.

On t19h the worst hold path of ``clk_core`` at the global route runs from
bank 1 to its output registers (-10.2 ps). The worst setup path still runs
from a bank's output register to the rotation stage
(``g_bank_out[6].out_q[66]`` to ``rrow_data[26]``). The late clock
arrivals of the global route's report are 762.0 ps for the output register
and 572.1 ps for the rotation register, against a mean of 570.1 ps over all
register clock pins, so the output registers come about 190 ps after the
others. Bank 6's clock pin is at 597.7 ps, and its gates, on the same net
with the bank and each driving up to 16 registers, add 164 ps. The setup
check takes the rotation register's clock early, 486.7 ps,
with the grade's early derate on a path that parts from the other at the
trunk (review row C9). Closing it needs the rotation stage clocked after
the output registers, or the two on one branch, which the balance does not
do yet.

.. image:: img/meerkat_wrf_grt_run19.png

The picture shows t19e's global route database (LVT blue, RVT green, SLVT
orange): the three western banks, the gather in its 30 um gap, and the five
eastern banks. The overflow that is left (``scripts/congestion_map.py`` on
the final report's listing, 68 tracks on 63 edges) is below.

.. image:: img/meerkat_wrf_congestion_run19.png

Trial t19h was started in detailed routing on 6 threads beside the
partition's rebuild and stopped in its third iteration (30,965, 6,499 and
4,970 violations), to give the partition's routing the cores; its routed
timing is not measured.

6. The Partition Rebuilt
========================

The partition was rebuilt twice in ``build/flow`` with ``make -f
flow/flow.mk wrf_filter-stages wrf_filter-handoff`` on 8 threads, beside
the trials. The first build had p19c's settings and no guide lift. Its
whole sign-off run (``signoff run signoff/wrf_filter.toml -j 4``) ended in
SIGNOFF FAIL with 27 checks passing::

    fail slew/func/SS: 3 pins over; worst u_rowbuf/entry_g[0].bank_g[4].group_g[0].u_gate/u_icg/SE 0.09012 ns (at most 0.09)
    fail cell_area_um2: 5476.9, recorded as 5591.5 (within 112)

Setup was +14.9 ps at SS, hold +7.2 ps at FF, IR drop 0.90%, power 27.85
mW at TT, clock slew 46.3 ps and utilization 52.82%. The three slew misses
are scan-enable pins that the global route's repair, at 10%, had left near
the limit and that the ECO's swaps do not reach; its repair margin went
back to 15% (``WRF_GRT_SLEW_MARGIN``). The record item failed because the
cell area fell by 2.0%, which is this run's change, so the second build's
sign-off records its figures (``--record``).

The second build redid placement, since the placement section of its
configuration changed, and its global route lifted 40 guides of 9 trunk
nets. Detailed routing ended at 0 violations after 4 iterations, the ECO
took setup in its own extraction from 4.7 to 15.1 ps with 20 swaps, and its
hold check passed. The table below compares the final databases.

==================================== ================ ================
Figure                               Run 18           Run 19
==================================== ================ ================
Utilization (check-floorplan)        53.1% (missed)   52.9%
Design area after global routing     8,705 um2        8,660 um2
Clock-layer check (trunk nets)       124 shapes, 51   76 shapes, 49
Longest such shape                   n/a              8.0 um on M4
Clock tree path at SS (view)         n/a              218.2 to 331.3 ps
Mean register arrival at SS (view)   n/a              288.4 ps
==================================== ================ ================

The second build's whole sign-off run (``signoff run
signoff/wrf_filter.toml -j 12 --record``, which renewed its figures in
``runs/signoff.csv``) ended in SIGNOFF FAIL with 27 checks passing and one
failing::

    fail slew/func/SS: 8 pins over; worst u_rowbuf/entry_g[0].bank_g[4].group_g[0].u_gate/u_icg/SE 0.09214 ns (at most 0.09)

Setup was +14.9 ps at SS, hold +8.3 ps at FF, IR drop 0.90%, power 27.86
mW at TT, clock slew 46.3 ps, utilization 52.87%, and DRC and LVS passed.
The 15% margin in the global route's repair did not reach the row buffer's
scan-enable pins, whose slew at the global route was not looked at, and
the ECO only swaps thresholds. Run 18's
partition, with 15% before global routing as well, had passed them, so the
partition is no longer signed off. The fix is a slew repair with buffers in
the ECO on the routed database (``flow/eco_repair.tcl`` repairs timing
only), not yet written.

The partition's hand-off set was then built from this database (``make -f
flow/handoff.mk wrf_filter-release``): 14 files with their manifest, the
GDS, LEF and SDC checks passing, and every timing model group within the
1.0 ps tolerance of the level's own timing at SS, FF and TT
(``wrf_filter_models.txt``; out_data's clock-to-output 526.3 ps in both at
SS).

7. Open
=======

- The top's worst setup path, from a bank's output register to the
  rotation stage: the output registers are clocked about 190 ps after the
  register mean, and the grade's derates widen that on clock paths that
  part at the trunk (review row C9). The next step is to clock the rotation
  stage after the output registers, or to put both on one branch.
- The gates' tree still reaches the bank group over 206 and 247 um nets
  from two branch points at x = 200 um.
- The partition's clock-layer rule: the detailed router's short pieces on
  M2 to M4 beside the pins, all but two of the 76 under 3 um and the
  longest 8.0 um on M4.
- No top has been routed in detail with run 19's floorplan.
- The partition's slew on 8 scan-enable pins of the row buffer (up to
  92.1 ps against 90 ps), which needs a slew repair with buffers in the
  ECO.

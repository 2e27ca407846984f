.. ----------------------------------------------------------------------------
.. 18_top_clock_distribution.rst  Top clock redesign judged at tree and route
.. ----------------------------------------------------------------------------

=====================================================================
Run 18: Top Clock Distribution, Judged at the Tree and Global Route
=====================================================================

1. What Ran
===========

Run 18 redesigns the top's clock distribution (design plan, section 9) and
judges it at the tree and global-route stages on run 17's placed top
(``3_place.odb``), with run 15's partition views. Seven tree-stage trials
(t18a to t18g) ran in ``build/exp``, each a whole ``meerkat_wrf-cts`` stage
of ``flow/flow.mk`` on 4 to 8 threads, and t18b, t18e and t18f were then
globally routed. Trial t18f went on to detailed routing and the flow's extraction
(section 6). Beside them the partition was rebuilt from synthesis with the
changes of section 7 and signed off.

2. The Estimate-to-Route Gap of Run 17
======================================

Run 17's tree stage estimated -19.7 ps of setup and +12.9 ps of hold, and
its routed top read -346.5 and -256.7 ps. Every register clock arrival was
compared between the tree stage's database with its own estimate (clock
wires on M6) and the routed database with its extraction
(``flow/clock_arrivals.tcl`` and ``scripts/compare_arrivals.py``, at SS)::

    compare_arrivals: 13890 clock pins, later minus reference: mean 10.8 ps,
    median 6.8 ps, from -13.2 to 416.2 ps
    FAIL  arrivals  1500 of 13890 clock pins differ by more than 25 ps

Nine in ten registers moved by less than 26 ps. The 1,500 that moved more
are all in the bank region, led by the banks' output registers (960, up to
416 ps) and the gather's bank-select registers (about 190 ps). The table
below follows the worst one, ``u_gather/g_bank_out[6].out_q[108]``, stage
by stage from the trunk's last shared buffer.

====================================== ========= ======== ========== =========
Net (driver)                           HPWL (um) Routed   Estimate   Routed
                                                 (um)     (ps)       (ps)
====================================== ========= ======== ========== =========
net59490 (repair buffer ``wire59501``) 66.8      173      36         113
net59489 (repair buffer ``wire59500``) 53.1      164      40         141
``clkbuf_leaf_182`` net                5.4       4        42         81
gate clone ``u_icg_clone2`` net        23.8      139      38         153
two buffers of the gate's own tree     37.0      144      32         93
Register clock arrival                                    750        1,166
====================================== ========= ======== ========== =========

The gap is routed length. The tree builder's ``-repair_clock_nets`` and the
balance script's ``repair_clock_nets`` put buffers on tree nets after the
gates had moved, and those nets, like the gate clone's, ran from registers
on one side of a bank to registers on the other. The banks block M1 to M4
and M6 over them was the most crowded layer (overflow 644), so the router
took them round the banks on M3 at 2.5 to 6 times their half-perimeter.
The estimate had laid them straight, and on M6 for the nets that clock no
register.

3. Changes
==========

The distribution of section 9 of the design plan, in these scripts:

- ``flow/meerkat_wrf/cts_trunk.tcl``: a BUFx24 at each clock port and one
  every 100 um to its sinks' centre, and a branch of the same pitch from
  ``clk_core``'s port buffer to the eastern partitions' pins. The tree is
  built for the trunks' last nets alone (``-clk_nets``), without
  ``-repair_clock_nets`` and without dummy loads, with leaf clusters of 20
  registers in 30 um and 8 gates in 25 um.
- ``flow/meerkat_wrf/cts_gates.tcl``: gate clones of at most 16 registers
  within 30 um, and never across a bank or partition; ICGx2 to ICGx5 by
  count.
- ``flow/meerkat_wrf/cts_balance.tcl``: buffers ahead of the register
  tree's root for the gates' own delay; the banks' output gates balanced to
  their bank; the partitions fed from the nearest trunk or branch net, the
  tree delayed by the latest partition and the others padded over three
  measured passes; no ``repair_clock_nets``. The banks' buffers hang two
  levels above their nearest register's leaf (``meerkat_wrf/cts.tcl``).
- ``flow/clock_leaves.tcl``: final buffers' nets that drive only gates are
  marked as signal nets, so that the router and the estimate treat them as
  the leaf nets that they are. ``WRF_CLOCK_ROUTE_LAYERS`` is now the clock
  rule itself, M6-M7.
- ``flow/cts_repair.tcl``: repair_design once more after the timing repair,
  whose buffer removal had left ``u_filter3/scan_in[0]`` on a 275 um wire.
- ``constraints/meerkat_wrf.sdc``: extra clock uncertainty at the
  partitions' clock pins for the derate on their insertion (plan section
  9.4), since the partition's views are now written without derates.

A clock-distribution review of the plan change (design review, section 3,
rows C1 to C13) came after trial t18b, and trials t18d and t18e carry its
fixes for C1, C2, C3, C6, C7 and C12.

4. Tree-Stage Trials
====================

The table below gives each trial's tree stage at the flow's slow corner.
``Before`` is the setup slack when the timing repair starts.

===== ============================================ ======== ======== ======== ========= ============
Trial Change                                       Before   WNS (ps) TNS (ps) Hold (ps) Hold buffers
===== ============================================ ======== ======== ======== ========= ============
17    run 17's tree, for comparison                n/a      -19.7    -72.5    +12.9     5,202
t18a  trunk of BUFx12 every 60 um, tree for the    -319.2   stopped  n/a      n/a       n/a
      port nets alone
t18b  partition branch, register tree delayed      -136.1   -15.95   -39.5    +5.0      3,102
      by the gates' delay, gate leaves of 20
t18d  BUFx24 trunk every 100 um, gate leaves of 8  -101.8   stopped  n/a      n/a       n/a
t18e  review fixes, gates of 16 within 30 um       -160.2   -7.73    -10.2    +14.0     2,719
t18f  t18e with tree buffers every 60 um at most   n/a      -13.59   -34.2    +14.0     3,435
t18g  t18f with each gate moved onto the register  -520.5   stopped  n/a      n/a       n/a
      tree's nearest leaf input
===== ============================================ ======== ======== ======== ========= ============

In t18a the tree builder clustered the gates, which it treats as macros,
four at a time over up to 406 um, and every gate then climbed two levels.
In t18e the gates came 60 ps after the free registers, two buffers ahead of
the register tree took that back, and no gate had to move. Its partitions
ended 9, 2, 10 and 27 ps after the free registers' mean (465 ps at SS
before the tree's delay), and ``clk_lite`` 4 ps. Its worst path before the
repair was a gate's enable (``u_tags/u_commit_gate/u_icg_clone1/ENA``),
whose clock now comes 60 ps ahead of the registers that launch it
(review row C11). Trial t18g moved every gate from the gate tree onto the
input net of the register tree's nearest leaf (commit ``5bee9d9``), which
removed the gate tree's long nets but clocked each gate a level ahead of
the registers that drive its enable: 780 endpoints missed, the gates'
enables by up to 520 ps, and the trial was stopped and taken out.

The picture shows t18f's tree stage (``make -f flow/flow.mk meerkat_wrf-image
TIMING_STAGE=4_cts`` on its build folder, which draws the partitions only
where their LEF is in that folder, so they are left blank here).

.. image:: img/meerkat_wrf_cts_run18.png

5. Global Route
===============

The table below gives global routing of the trials, ten extra iterations
on 8 threads, with every net above the last buffer level held to M6-M7,
and the register clock arrivals with the route's parasitics against the
tree stage's (``scripts/compare_arrivals.py``, at SS). For run 17 the
comparison is with its routed extraction, and for t18b the tree stage's
arrivals were taken by a probe in a session of the slow corner alone.

===== ========= ======= ======= ====================== ============ ==================
Trial Overflow  M6      M7      Later by, mean/median  Worst (ps)   Pins beyond 25 ps
===== ========= ======= ======= ====================== ============ ==================
17    1,339     644     3       10.8 / 6.8 (routed)    416.2        1,500
t18b  1,278     610     100     46.6 / 28.2            332.6        8,333
t18e  1,547     711     218     23.4 / 18.1            181.8        2,933
t18f  1,490     779     163     18.0 / 11.3            187.3        1,243
===== ========= ======= ======= ====================== ============ ==================

Holding the nets above the last buffer level to M6 and M7 no longer blows
up the overflow, which stays in the east bank group as in runs 15 to 17.
The arrivals still miss the 25 ps agreement in one place: the 960 bank
output registers come 94 ps later at the route (t18f), because the gate
tree's last nets run from the band's middle to the banks (``clkbuf_4_11_0``,
7 loads over 270 um of half-perimeter, globally routed 327 um on M6 and
299 um on M7). The global router zig-zags them round the crowded M6 over
the banks. Buffers every 60 um at most (t18f) did not shorten that net,
and the register tree has no such net. Clock slew at SS is over 85 ps (60
ps at TT) on 8 register clock pins in t18f (run 17: 202.4 ps at TT on 8
pins), the worst on ``u_gather/bank_read[5]`` at 326 ps at SS. The map of
t18f's overflow (``scripts/congestion_map.py``, 1,090 tracks on 887 edges
in its final report's listing, peak 46 in one 2 um bin) is below.

.. image:: img/meerkat_wrf_congestion_run18.png

6. Detailed Routing of Trial t18f
=================================

Trial t18f was routed in detail from its global route (``meerkat_wrf-route``
on 8 threads, 109 minutes beside the other runs). The router's violations
by iteration were 34,264, 8,306, 6,630, 600, 166 and then fell to 2 by the
17th iteration, where they stayed to the 64th: one short on M6 between
``axi_rdata[108]`` and VDD over ``u_filter1``, from run 17's pin placement,
which this trial kept (section 3's pin change is not in it). The flow
reports a design area of 89,856 um2 at 80%. The flow's extraction of the
routed database (``flow/eco_extract.tcl``) then gave the clock arrivals of
every register, compared below with the global route's and the tree
stage's::

    global route to routed:  mean -7.4 ps, median -7.2 ps, from -25.9 to 8.1 ps
    FAIL  arrivals  1 of 13890 clock pins differ by more than 25 ps
    tree stage to routed:    mean 10.6 ps, median 4.4 ps, from -11.6 to 170.5 ps
    FAIL  arrivals  1136 of 13890 clock pins differ by more than 25 ps

With the trunk nets held to the clock layers, the global route predicts
the routed clock within 25 ps on 13,889 of 13,890 registers (the one left,
``u_gather/bank_read[5]``, 25.9 ps early). The tree stage's estimate does
not: it still misses the gate tree's long nets by up to 170 ps. The
routed timing at SS with the flow's constraints, before any ECO, is setup
-361.4 ps (TNS -47.4 ns) and hold -73.0 ps at SS. The worst path runs from a
gated register of the gather's bank select (``bank_hot[3]``, clocked at 717
ps, 201 ps of it in one gate-tree net and its leaf) to ``rrow_data[88]``
on the register tree (472 ps), so the skew between the two trees is what
the tree stage failed to see. The clock-layer check on this database finds
177 shapes of 49 trunk nets outside M6-M7 (run 17: 9,864 of 1,667), the
clock ports' own pins on M4 and pin-access stubs of the port buffers over
1 um long.

7. The Partition
================

The partition was rebuilt from synthesis (``make -f flow/flow.mk
FLOW_BUILD=build/flow-p18 FLOW_CORES=6 wrf_filter-handoff``, on the
scripts of ``187cd8d``), then moved into ``build/flow`` and signed off
whole (``signoff run signoff/wrf_filter.toml -j 4``). Three changes went
in: a slew margin of 15% instead of 25% in the repairs before routing, no
dummy loads in its tree, and timing views written without the grade's
derates (plan section 9.4). Its detailed routing ended at 0 violations
after 4 iterations (107 minutes on 6 threads, beside the top's trials).
The ECO took setup from -54.1 to +15.3 ps with 740 swaps at its own
extraction, and its hold check passed. The table below compares it with
run 15's partition, which run 17 signed off.

==================================== ================ ================
Figure                               Run 15/17        Run 18
==================================== ================ ================
Sign-off                             PASS, 28 checks  PASS, 29 checks
Setup at SS                          +4.6 ps          +16.6 ps
Hold at FF                           +6.0 ps          +6.9 ps
Static drop, VDD                     0.89%            0.88% (6.13 mV)
Power, workload at TT                28.36 mW         28.07 mW
Clock slew                           n/a              33.5 ps
Tree hold buffers                    n/a              1,729
Utilization (project check)          53.5%            53.1%
Clock-layer check (trunk nets)       131 shapes, 71   124 shapes, 51
==================================== ================ ================

Utilization still misses 53% by 0.1 point, about 16 um2 of cells. The
clock-layer check now counts a net with a register among its loads as a
leaf net, as the router does, and 124 shapes of 51 trunk nets still lie
outside M5-M6. They are the router's own: global routing put M4 guides on
trunk nets that it was asked to hold to M5-M6 (``clknet_2_2__leaf_clk_core``
has 45 um of M4 guide, including one piece of 35 um), and the detailed
router followed them. Why the global router leaves the clock range there
is not known yet.

8. Build Folder
===============

The partition's results were removed twice in this run by
``flow/stages.py check`` called by hand with the wrong list of RTL files
(the whole ``rtl/`` folder instead of the partition's modules), which made
the synthesis stamp stale and removed every later stage: first run 15's
results, then run 18's, after its sign-off. The sign-off outputs and the
partition's hand-off folder were kept, and the top's build reads the views
restored from that folder. The partition has no stamps now, so the next
``make`` rebuilds it from synthesis. The check takes its file list on
trust; flow.mk always passes the right one.

9. Open
=======

- The gate tree. Its last nets run up to 270 um and its arrivals are 94
  to 245 ps later once routed than the tree stage estimates, which the tree
  stage's repair cannot see (t18f routed: setup -361.4 ps from a gated bank
  select register to the gather's rotation stage). The global route does
  see it, within 25 ps of the routed clock, so the next step is a tree with
  short gate-tree nets (the gate clusters hung at their level on the
  register tree) and timing repair at the global route.
- The gates' enables (review row C11): in t18e the worst path before repair
  was a gate's enable, whose clock comes one gate-tree delay ahead of the
  registers that launch it.
- The top's global-route overflow, 1,490 tracks in the east bank group.
  About 900 nets cross each of banks 0 to 4 (``pred_data`` and the
  partitions' ``out_data`` to the east edge, and the gather's own nets),
  against about 890 usable M6 tracks over a bank, so the cure lies in the
  floorplan (bank arrangement, the output merge's place) and was not tried.
- The partition's utilization (53.1%) and clock-layer rule (124 shapes).
- A top built from synthesis with all of run 18's changes and the rebuilt
  partition's views, started at the end of the run in ``build/flow``: its
  tree stage ended at -55.6 ps setup and +13.1 ps hold (the worst before
  repair a gate's enable, -193 ps). Its global route overflowed by 1,207
  tracks (M6 587, M4 361, M7 120), and 1,229 registers' arrivals there
  differ from the tree stage's by more than 25 ps (up to 151.7 ps). It was
  stopped at the start of detailed routing.

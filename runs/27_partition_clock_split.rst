.. ----------------------------------------------------------------------------
.. 27_partition_clock_split.rst  Partition rebuilt with its slow clock nets split
.. ----------------------------------------------------------------------------

=====================================================================
Run 27: Partition Clock Nets Split for the SDC's Clock-Path Limit
=====================================================================

1. What Ran
===========

The partition's SDC holds every pin of a clock path to 60 ps of slew
(``set_max_transition 60 -clock_path``), at every corner, above the 90 ps
of the design. A run of commit b5c6f3a from a clean checkout read run 24's
routed partition over that limit at five pins at SS and two at TT and FF,
in both modes, the worst ``clkbuf_leaf_13_clk_core_regs/A`` at 75.9 ps and
``clkbuf_leaf_35_clk_core_regs/A`` at 75.8 ps at SS, all of them on clock
paths. Sign-off's electrical check passes the partition with them.

Run 27 reads the cause (section 2), splits the tree's slow clock nets after
the tree is built and again on the global routes (``flow/clock_split.tcl``,
``flow/wrf_filter/grt_post.tcl``), adds the project's own check of the
SDC's limits at every corner and mode (``make check-sdc-limits``, section
3), and rebuilds the partition in an empty build folder on 12 threads:
synthesis, floorplan and placement (01:59 to 02:08), then the tree and
every later stage. A first build with the tree stage's split alone (run
27a, 02:58 to 04:44, with a restart of the global route after a stamp
fault) was signed off and checked (section 4); the global-route split
followed it, and the stages from the global route were run again (05:54 on).
The top is not rebuilt in this run (section 7).

2. Cause
========

The tree builder stops its H-tree where a tap has at most 15 sinks, and
each tap's buffer drives its leaf buffers over one net. On the rebuilt
tree of run 24's placement (the placement of this run), the net
``clknet_4_12__leaf_clk_core_regs`` drives ten leaf buffers from
(145.2, 45.1) um: eight within 15 um and two,
``clkbuf_leaf_13_clk_core_regs`` and ``clkbuf_leaf_35_clk_core_regs``,
at (104.2, 45.9) and (104.8, 42.1) um, 40 um west. The tree's estimate
(M5 wire, placement) read 40.1 ps at their inputs; the global route
took the net 139 um long and its estimate read 82.6 ps there. The nets of
``clkbuf_4_7__f_clk_core_regs`` (its six leaf buffers 20 to 50 um from
it, 61.7 ps on the tree's estimate) and ``clkbuf_2_1__f_clk_core``
(13 leaf buffers over 62 um, 65.8 ps) were over the limit on the tree's own
estimate.

Sign-off does not list these pins: its electrical check passed run 24's
partition. OpenSTA's slew-limit check, as its source
reads, takes a clock's clock-path limit only for pins of an ideal clock
network; a propagated tree's pins are held to the clock's data limit and
the design's, 90 ps here.

Mend: after the tree, each clock net whose slowest load pin reads more
than 38 ps on the tree's estimate at SS is split once
(``WRF_CLOCK_SPLIT_SLEW``, ``WRF_CLOCK_SPLIT_ROUNDS`` in the partition's
``config.mk``): its loads are parted into two clusters (two-means seeded
with the farthest pair), the driver keeps the cluster nearer to it, and a
buffer of the driver's cell, fed from the driver's input net, drives the
other cluster from its centroid. Every register keeps its number of buffer
levels. A net driven by a clock gate, or whose driver hangs on a gate's net,
is left and listed: ``clknet_0_u_outq/out_clk`` (52.7 ps), whose driver
hangs on the output gate's net. In run 27 the split made 11 buffers; the
two far leaf buffers of ``clknet_4_12`` now have a driver of their own.

Trials on the same placement, each through the global route:

- The same split with the driver moved to the centroid of its cluster, and
  two or three rounds: each round loaded the nets above, and after three
  rounds the root net read 73.4 ps (from 32.9 ps).
- ``-sink_clustering_levels 2``: the same tree as without it.
- The split as kept: the global route's estimate of the worst tree net
  fell from 82.6 ps to 54.9 ps (``clknet_0_u_outq/out_clk``).

3. The SDC Limits Check
=======================

``scripts/sdc_limits.tcl`` (``make check-sdc-limits``) times each routed
level alone at SS, TT and FF in both modes: the cells' Liberty of the
corner, the level's final netlist, the parasitics that sign-off extracted
at that corner and the level's own SDC in that mode. It reads the timer's
violators of the SDC's and the Liberty's slew, capacitance and fanout
limits, and holds every pin of a clock network to the clock-path limit of
its clocks itself. A line that does not parse, a missing file, no clock
pin, no clock-path limit or more than 16 drivers with a load and without
parasitics fails the run. On its bad input (the partition at TT with clock
paths held to 20 ps, ``make check-sdc-limits-bad``) it fails with clock
pins listed.

4. Run 27a: the Tree Stage's Split Alone
========================================

The tree stage split 11 nets at 38 ps. The partition's whole ``signoff
run`` on run 27a ended in SIGNOFF FAIL wrf_filter (26 passed; failed:
clocks, electrical): setup +18.5 ps at SS and hold +9.4 ps at FF, port
skew 34.7 ps at SS, 27.92 mW, and

- clocks: clock slew at TT 66.34 ps at ``u_hfilter/negated_3[39]$_DFF_P_/CLK``
  and ``u_hfilter/sample_3[35]$_DFF_P_/CLK`` (2 of 6,456 pins), in both
  modes;
- electrical: data slew 91.27 ps at SS at ``_266_/A``, driven by the
  repair buffer ``place13952`` (a BUFx6f, already at SLVT), in both modes.

``make check-sdc-limits`` on run 27a with sign-off's parasitics failed all
six runs on the same pins: at SS 71.61 ps at the two register clock pins
and 91.27 ps at ``_266_/A``, at TT 66.34 ps and at FF 64.27 ps at the
register clock pins. No input of a tree buffer was over 60 ps at any
corner.

The two registers hang on ``clknet_leaf_124_clk_core_regs``, a leaf net of
eight registers within 26 um (half perimeter) whose buffer stands at
(93.6, 30.5) um; the two stand at (102, 39) um. The routed net was 93.5 um
long. The global route's estimate read 77.4 ps at them (57.8 ps on the
rebuild of run 24's tree at the start of this run, where the same area held the detour of ``clknet_4_6``: 120 um of
global route for 23 um of half perimeter), and the tree's estimate below
38 ps. With the buffer at its SLVT twin, or at BUFx16f or BUFx24 at SLVT,
the two pins still read 69.0, 65.7 and 64.3 ps at SS on run 27a's
parasitics: the wire, not the driver, sets their slew.

Mend: ``flow/wrf_filter/grt_post.tcl`` splits, in the same way, each
clock net whose slowest load reads over 52 ps on the global routes at SS
(``WRF_CLOCK_SPLIT_GRT_SLEW``; the global route's estimate of the slowest
nets read about 8% above sign-off's extraction on run 27a), inside an
incremental global route, and repairs hold again after it.

5. Run 27
=========

The tree stage split the same 11 nets as in run 27a. On the global routes
the split took ``clknet_leaf_124_clk_core_regs`` (77.4 ps; two of its
eight registers to a new buffer) and ``clknet_3_6_0_clk_core_regs``
(54.8 ps); after it the global route read 60.8 ps on
``clknet_1_1_0_clk_core_regs``, which now drives the second one's new
buffer, and 54.9 ps on ``clknet_0_u_outq/out_clk``, which the split leaves.
The detailed route ended with no marker (about 40 minutes). The ECO's swaps
took setup from -3.5 ps to +15.1 ps (49 swaps) and its hold check passed.

The partition's whole ``signoff run --record`` (14 jobs, 06:43 to 06:53)
ended in **SIGNOFF FAIL wrf_filter** (27 passed; failed: electrical):

=================================== ============ ============ ============
Figure                              Run 24       Run 27a      Run 27
=================================== ============ ============ ============
Setup at SS (ps)                    +17.1        +18.5        +16.1
Hold at FF (ps)                     +9.6         +9.4         +8.9
Clock slew at TT, register pins     47.2 (r. 21) 66.34        29.92
Port skew at SS (ps)                n/a          34.7         31.8
Data slew at SS, worst (ps)         under 90     91.27        90.01
Power at TT (mW)                    27.86        27.92        27.92
Design area (um2)                   8,662        n/a          8,664
=================================== ============ ============ ============

Electrical fails on one pin at SS in both modes: ``_266_/A`` at 90.01 ps
against 90 ps, the same pin as in run 27a, driven by the repair buffer
``place13952`` (BUFx6f at SLVT, which has no faster twin for the ECO's
swaps). It is 86.4 ps at TT and 83.2 ps at FF. No step of run 27 mended it.
Slack, clocks, IR drop, DRC, LVS and the other checks pass.

``make check-sdc-limits`` on run 27 with sign-off's parasitics: the four
runs at TT and FF pass; the two at SS fail on ``_266_/A`` alone (90.01 ps).
No pin of a clock path is over 60 ps at any corner, in either mode (8,776
clock pins held to it).

The project's clock-layer check on run 27's partition
(``make check-clock-layers CHECK_LEVELS=wrf_filter``) finds 72 shapes of 50
trunk nets outside M5-M6 (runs 21 to 24: 85 of 54), pieces on M4 beside
the pins; its row stays open.

.. image:: img/wrf_filter_routed_run27.png

Faults on the way:

- The global route of run 27a stopped at its stamp: the comments of the
  tree stage's inputs had been edited while the tree stage ran. The stamps
  of the tree and global-route stages were recorded again on the unchanged
  results with ``flow/stages.py stamp`` and the stages from the detailed
  route were run (03:55).
- The first two runs of the global-route split stopped with EST-0104
  (inconsistent parasitics state) at the hold repair after it; the third
  read no clock after the split (worst slack INF) and wrote its SDC without
  one, and was stopped in its detailed route. The split now reads the
  constraints back and estimates on placement before the global routes
  (section 4).

6. What Is Open
===============

- Data slew at ``_266_/A``: 90.01 ps at SS against 90 ps, in both modes
  (sign-off's electrical items ``slew/func/SS`` and ``slew/shift/SS``, and
  the SDC limits check at SS). The partition is not signed off.
- Clock layers: 72 shapes of 50 trunk nets on M4 beside the pins.
- The floorplan check, the scan shift simulation, the SLVT share and the
  flat timing were not run on run 27's partition.

7. The Top
==========

The top was not rebuilt on run 27's partition. Its figures in the README
are run 26's, on run 24's partition, whose views differ from run 27's in
the partition's clock arrivals; the top's stages are stale against run 27's
views, and the top needs its tree, routing and sign-off again.

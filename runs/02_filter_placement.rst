.. ----------------------------------------------------------------------------
.. 02_filter_placement.rst  First placement of the filter partition
.. ----------------------------------------------------------------------------

========================================
Run 02: First Placement of the Partition
========================================

1. What Ran
===========

The netlist of run 01 (``H_LANES`` = 2, first column) went through the
floorplan, scan insertion and placement with repair::

    make -f flow/flow.mk wrf_filter-floorplan wrf_filter-place
    make -f flow/flow.mk wrf_filter-timing check-floorplan CHECK_LEVELS=wrf_filter

Timing was read in one session at SS, with the committed SDC and its
derates (cells 1.09 late and 0.95 early, nets 1.05 and 0.95, the window
buffers 1.14 and 0.90), the setup uncertainty of 27.3 ps, ideal clocks and
placement parasitics.

2. Outline
==========

The plan's 191 x 76 um came from the planned cell count. The outline was
derived from the synthesized area instead, as follows.

======================================== =============
Item                                     Area (um2)
======================================== =============
Standard cells after synthesis           4,517
Scan flops, 6,333 x 0.073 um2 more       462
Tap and end cells                        66
Clock tree, hold and timing repair, 15%  757
Window buffers (LEF)                     3,112
Total at the final database              8,914
Core at 53%                              16,819
======================================== =============

The partition was set at 210.222 x 87.21 um, a core of 17,788 um2 (3,873
sites by 315 rows inside margins of 0.54 and 1.08 um), which is 6% above the
53% core and covers the uncertain growth through the clock tree and hold
repair. With the row band of 95.04 um, 12 um between the partition columns,
1.08 um to the die edges and a die of 1.6:1, the die becomes 434.6 x
271.6 um instead of the plan's 395 x 247 um.

3. Results
==========

The check held the database to its targets::

    PASS  utilization            47.7% of 17788 um2, target 53.0% on the final database
    PASS  pins                   every signal pin on its edge and layer
    PASS  macros                 window buffers MY and R0 on the north edge, pins facing the channel
    PASS  scan                   all 6315 flops on 6 chains, each in one clock domain

Setup was met to within a fraction of a picosecond, but 966 pins broke the
90 ps slew limit::

    worst slack max -0.21
    u_hfilter/_11199_/A                    90.00 1988.34 -1898.34 (VIOLATED)

All of them hang on nets whose value is constant. ``u_window`` gives
``u_hfilter`` a constant, which hierarchical synthesis keeps behind a tie
cell at the module boundary. There an ``INVx1`` drives 166 loads, and
``repair_design`` leaves constant nets alone.

4. Fix
======

Run 03 carries the constants across the module boundaries and folds what
is left. The figures of this run are the first column of run 03's table.

Clock tree, routing and hold were not run, and the outline rests on an
assumed 15% of growth after placement.

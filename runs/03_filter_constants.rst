.. ----------------------------------------------------------------------------
.. 03_filter_constants.rst  Constant nets in the filter partition
.. ----------------------------------------------------------------------------

==========================================
Run 03: Constant Nets in the Partition
==========================================

1. Cause
========

Run 02 left 966 pins above the 90 ps slew limit, all on nets whose value
never changes. At ``H_LANES`` = 2 the window gives the horizontal filter a
first column whose low bit is always 0. Hierarchical synthesis keeps
``wrf_window`` and ``wrf_hfilter`` apart and cannot fold that bit, so the
flat netlist holds gates whose outputs are constant, some with many loads::

    net u_hfilter/_01128_ fanout 156
    driver u_hfilter/_08422_ INVx1_ASAP7_75t_SL
     input A net net6
       driven by u_hfilter/_08407__7 TIELOx1_ASAP7_75t_L

``repair_design`` leaves constant nets alone.

2. Fix
======

Three steps were tried in turn, each through floorplan and placement:

a. ``SYNTH_OPT_HIER = 1``, which carries constants across the kept
   boundaries during coarse synthesis. It missed this bit, which is a
   register that only the later flop optimization finds constant.
b. A floorplan hook that replaced inverters and buffers on tie nets by tie
   cells. It folded 53 cells and left constant NAND and AND gates.
c. The same hook with the timer's constant propagation, which replaces every
   gate whose outputs are all constant by tie cells, removes the logic left
   without loads and repairs the tie fanout (``flow/constants.tcl``). It
   folded 214 gates.

The following table gives the figures at SS after placement, with ideal
clocks and placement parasitics.

=========================== =========== =========== =========== ===========
Figure                      Run 02      Step a      Step b      Step c
=========================== =========== =========== =========== ===========
Cells after synthesis       32,406      29,595      29,595      29,595
Instances after placement   37,735      34,470      35,085      34,848
Utilization                 47.7%       46.4%       46.6%       46.4%
Worst setup slack (ps)      -0.21       62.6        59.1        91.5
TNS (ps)                    -0.21       0           0           0
Worst hold slack (ps)       11.7        7.7         11.2        10.4
Slew violations             966         639         139         12
Worst slew (ps)             1,988       1,398       686         114
Floorplan and placement     17.5 min    13.3 min    15.1 min    13.3 min
=========================== =========== =========== =========== ===========

Of the twelve violations left after step c, four are on three ``scan_out``
pins and the output buffer of one, placed up to 54 um from its pin. The
chains ran in bands across the whole partition then, so a chain could end
far from the pin edge. Run 04 orders each chain out from the pin edge and
back, and lets the scan pins take the whole south edge. The other eight are
buffer inputs on the read data of ``u_window0``, at up to 96 ps, which the
macro's own output drives.

3. Unchecked
============

The gates that take a constant input but still switch stay in the netlist.
A flat synthesis of the same RTL, run once for comparison, gave 28,622 cells
and 7,249 um2 against 29,595 cells and 7,358 um2, so they cost about 1.5% of
the cell area.

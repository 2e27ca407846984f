.. ----------------------------------------------------------------------------
.. 17_top_ir_drop.rst  The top's static drop on run 17's database, and its fix
.. ----------------------------------------------------------------------------

=============================================================
Run 17: The Top's Static Drop, Its Cause and the Grid's Fix
=============================================================

1. What Ran
===========

The top's sign-off of run 17 (``build/signoff/meerkat_wrf.run2``) read a
static drop of 3.17% on VDD (22.2 mV at ``clkbuf_5_30__f_clk_core_regs``,
269.0, 180.1 um) and 1.90% on VSS (13.3 mV), against the top's 2.0%. Its
drop was traced on that run's routed database, and a changed grid was
evaluated on the same database with the same powers, without a new layout.

The evaluation builds the top's grid again on a copy of run 17's routed
database: the supply wires and pins of VDD and VSS are removed, and
``flow/meerkat_wrf/pdn.tcl`` and ``pdngen`` are run on it, so the cells,
powers and signal wires are run 17's. The feed points are written by
``flow/power_sources.tcl`` from that grid. The drop is then computed with
OpenROAD's ``analyze_power_grid`` as the sign-off computes it: the kit's
resistances, run 17's power of each instance at TT (each bank plus 8 mW,
each partition at 28.36 mW), and the bump points as the net's only pins.
For the drop on each metal layer, the grid's netlist (``write_pg_spice``)
was solved with ngspice, whose node voltages agree with the analysis.
Last, the sign-off's own ``ir`` check was run on the database with the new
grid, from a copy of the top's configuration that names that database and
the new bump file (``signoff run ... --only ir -j 4``, 11 minutes, its power
check included).

2. Calibration
==============

Before any change, the method was run on run 17's database and on that
database with its grid built again by the committed ``pdn.tcl``. The
following table compares it with the sign-off's own figures.

============================ =============== =============== ======================
Database                     VDD             VSS             Pin voltages
============================ =============== =============== ======================
Sign-off of run 17           22.2 mV, 3.17%  13.3 mV, 1.90%
Method, run 17 as routed     22.2 mV, 3.17%  13.3 mV, 1.90%  all 178,707 within 1 uV
Method, grid built again     22.2 mV, 3.17%  13.3 mV, 1.90%  same feed points
============================ =============== =============== ======================

The grid built again has the same 654 PDN-0110 warnings (M4 to M5 vias
over the banks' pins) as run 17's floorplan stage, and gives the same bump
and contact files.

3. Where the Drop Arises
========================

The picture shows the drop of every cell pin of run 17 (VDD left, VSS
right, white none, dark red 22.2 mV), the VDD or VSS bumps in blue, the
partitions outlined in black with their single feed point as a square,
and the worst pin ringed. It was drawn by ``scripts/ir_map.py`` from the
sign-off's voltage files and DEF, with run 17's bump file (as committed at
``6b3b5ae``) and the LEF views of the partition and the banks::

    S=build/signoff/meerkat_wrf.run2
    git show 6b3b5ae:signoff/meerkat_wrf.bumps.toml > /tmp/bumps17.toml
    python3 scripts/ir_map.py $S/layout/final.def /tmp/bumps17.toml runs/img/meerkat_wrf_ir_run17.png \
        $S/ir/VDD.voltage.csv $S/ir/VSS.voltage.csv \
        --lef build/flow/wrf_filter/handoff/wrf_filter.lef --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef

.. image:: img/meerkat_wrf_ir_run17.png

The band is below 9.5 mV except on one VDD rail. The first row above the
banks (y = 180.09 um) has its VDD rail at its lower edge, and the rows'
2 um halo around each bank removes the rows below it. The core grid's M5
straps over the banks are cut by the banks' grid halo, also 2 um, and
start at 180.104 um, 14 nm above the lower edge of the via that the rail
needs (180.067 um). So the rail has no via up between the straps that run
past the banks' ends, which over banks 1 and 2 are 41 um apart (246.5 and
287.7 um). Run 17 placed a cluster of clock and repair buffers on that
stretch, and the rail sags there. The same rail over banks 4 to 7 also
lacks vias, but sags only 1 mV below the row above it. On run 16's routed
database, with other cells on that stretch, the same grid had read 2.41%
(the record of run 17's make signoff, section 2).

The following table gives the drop on each layer above the two worst pins
of run 17 and at the VSS feed point, from the solved netlist: the largest
within 3 um of the pin. The columns are the VDD rail at (269.0, 180.1) um,
``u_filter3``'s VDD feed point at (318.0, 44.5) um and ``u_filter2``'s VSS
feed point at (102.8, 44.8) um.

============================== ============= ============== ==============
Place                          VDD rail      VDD feed       VSS feed
============================== ============= ============== ==============
Nearest bump point             11.5 um       23.7 um        17.7 um
M9 under that bump's pad       0 to 2.6 mV   1.0 to 2.3 mV  1.2 to 1.7 mV
M9 above the pin               2.1 mV        8.0 mV         6.6 mV
M8                             2.0 mV        8.1 mV         6.7 mV
M7                             no strap      9.0 mV         7.3 mV
M6, at the via down            2.2 mV        10.5 mV        8.1 mV
M3, the next rail's via stack  2.2 mV
Pin (M1, or the M6 feed point) 22.2 mV       14.3 mV        13.3 mV
============================== ============= ============== ==============

So 20 of the 22.2 mV at the worst pin arise along the M1 and M2 rail
between its vias, and 2 mV in the upper grid. The next limit is at the
partitions' feed points, where the sign-off draws each partition's 40.5 mA
from the middle of its M6 supply pins. There the drop is 14.3 mV (2.04%)
on VDD at ``u_filter3`` and ``u_filter1`` and 13.3 mV (1.90%) on VSS at
``u_filter2`` and ``u_filter0``: about 8 mV spread in M8 and M9 from
bumps 18 to 27 um away, 1 mV in the via to M7, and 5 mV in the M6 to M7
via and along the partition's M6 pin to the feed point. The partitions'
middle lies between the bump columns of one rail. On the 9.6 um M9 pitch
the generator moved each bump by up to 5 um to the nearest strap, so some
columns were 48 um apart, one of them (295.9 and 343.9 um) around
``u_filter1`` and ``u_filter3``.

4. Fix
======

Two changes to ``flow/meerkat_wrf/pdn.tcl``:

- The banks' grid halo is 1.5 um above and below each bank (2 um on its
  sides, as before), under the rows' 2 um, as in the partition's window
  buffers. The core M5 straps then start at 180.033 um and reach the rail.
  Only the straps' ends over and under the banks move, by 0.07 and 0.54 um.
- M8 and M9 are 2 um wide, 2 um apart on an 8 um pitch (9.6 um and 0.8 um
  before), offset so that VDD straps are centred on 20 + 40k um and VSS
  straps on 40k um. Each bump then sits on a strap at its exact 40 um pitch.
  Only the VDD column at 420 um, whose pad would overhang the die, moves in
  to 412 um. M8 and M9 carry no signals, and the 2 um spacing also clears
  the deck's 1 um rule for long M8 and M9 edges (M8.S.8 and M9.S.8, which
  the sign-off does not judge).

``flow/power_sources.tcl`` now stops when no strap lies under a bump column
whose pad is on the die, so that the pitch is kept. On the former grid it
stops at the VDD column at 20 um (strap 2.5 um away). The bumps were
written again from the floorplan stage of the top built with the new
``pdn.tcl`` (ORFS ``do-floorplan`` on run 17's synthesized database); the
partition's contact file is unchanged, since the M6 to M7 vias over the
partitions do not move, so the partition's own drop stays at its run 17
figure of 0.89%.

5. Result
=========

The following table gives the drop on run 17's database, with the worst pin
of each net. The last row is the sign-off's ``ir`` check on the new grid;
the method read the same figures, every pin within 12 uV.

====================== ========================== ==========================
Grid                   VDD                        VSS
====================== ========================== ==========================
Run 17, sign-off       22.2 mV, 3.17%, band rail  13.3 mV, 1.90%, u_filter2
Banks' halo 1.5 um     14.3 mV, 2.04%, u_filter3  13.3 mV, 1.90%, u_filter2
Halo, M8 and M9 8 um   11.5 mV, 1.64%, u_filter3  12.2 mV, 1.74%, u_filter2
Same, sign-off         11.5 mV, 1.64%, u_filter3  12.2 mV, 1.74%, u_filter2
====================== ========================== ==========================

With both changes the rail above banks 1 and 2 drops 3.1 mV at most (22.2
before), the band 7.7 mV on VDD and 7.1 mV on VSS, and the partitions'
feed points stay the worst pins. At ``u_filter3`` the drop in M9 falls from
8.0 to 5.4 mV; the 6 mV in the M6 to M7 via and along M6 is unchanged. The
picture shows the new grid's drop on the same scale as the first.

.. image:: img/meerkat_wrf_ir_run17_grid.png

The sign-off's ``grid`` and ``macros`` checks also pass on the new grid (7
and 11 items): every supply net is in one piece and every macro's supply
pins reach it.

6. Routing
==========

Global routing of run 17's tree database was run twice in experiment
folders (ORFS ``do-5_1_grt`` with the top's configuration, 2 threads): once
as built, which gave run 17's own report exactly, and once with its grid
built again by the new ``pdn.tcl``. M8 and M9 are above the top's routing
layers, so only the ends of the M5 straps by the banks and of the M7 straps
move. The following table gives the global router's final report.

======= ============ ============ ============ ============
Layer   Resource     Overflow     Resource     Overflow
        (run 17)     (run 17)     (new grid)   (new grid)
======= ============ ============ ============ ============
M2      930,925      183          930,921      186
M3      1,237,262    31           1,237,170    40
M4      946,791      452          946,758      408
M5      1,036,518    26           1,036,453    21
M6      776,556      644          776,556      650
M7      787,944      3            788,409      2
Total   5,715,996    1,339        5,716,267    1,307
======= ============ ============ ============ ============

The resources change by less than 0.1% on every layer, and the overflow,
most of it horizontal over the east bank group, is as before (wire length
1,046,542 um against 1,048,899 um).

7. Not Checked
==============

- No full layout was run with the new grid. The figures are those of run
  17's cells, powers and signal wires on the new grid. The ``ir`` row of
  ``signoff/pending`` stays until a whole run of the new grid passes, which
  must then remove it (the check above reported that nothing fails under it).
- DRC and LVS of the new M8 and M9 and of the longer M5 straps were not run.
- The margin is 2.5 mV on VDD and 1.8 mV on VSS at run 17's partition power
  of 28.36 mW. The feed points' drop grows roughly with the partition's
  current, so a rebuilt partition that draws 10% more would leave about
  0.6 mV on VSS.

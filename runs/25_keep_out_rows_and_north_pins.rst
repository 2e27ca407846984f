.. ----------------------------------------------------------------------------
.. 25_keep_out_rows_and_north_pins.rst  Top rebuilt for run 24's three misses
.. ----------------------------------------------------------------------------

=====================================================================
Run 25: Keep-out Rows, North Pins and the Flat Session's Port Latency
=====================================================================

1. What Ran
===========

Run 24's top layout read worse than run 23's in three places: one Metal
Spacing marker on M2 that the routing check failed, flat timing at -20.39
ps where -4.36 ps had been given, and 425 tracks of global-route overflow
after the repairs where 417 had been given. Run 25 reads the causes
(section 2), mends them in the floorplan, pin and repair scripts and in
the flat-timing check, and rebuilds the top from its floorplan on run 24's
synthesis and RTL, on 12 threads. The partition is run 24's, unchanged.

The top's stages ran from ``meerkat_wrf-stages`` (which found the
floorplan stale) through the floorplan, placement, tree, global route and
detailed route in one script (03:34 to 05:08). The ECO stage first stopped
(section 4) and was run again with its final and view stages after commit
511000a (05:13 to 06:33). Sign-off ran by hand (section 5). After the run
the header comment of ``meerkat_wrf/pins.tcl`` was corrected (the pins'
span and the east scan ports), and the top's stamps from its placement on
were recorded again with ``flow/stages.py stamp`` on the unchanged
results.

2. Causes
=========

Routing marker
--------------

The marker of run 24 lay at (152.27, 137.31) um on M2, between the net of
the placement repair buffer ``load_slew57333`` and four obstructions
without an instance. Those are the routing blockages of the monitor
keep-out on M1 to M4 (``meerkat_wrf/floorplan.tcl``), whose east edge is at
152.26 um, and not an obstruction of the tap cell: the kit's
``TAPCELL_ASAP7_75t_L`` has no routing-layer obstruction, only its
threshold-voltage layers. The floorplan script cut the rows at the
keep-out's edge, so the rows east of it began at 152.28 um, 0.02 um from
the blockage, with an end cap there, and a cell placed at the row's end
had its M2 wires at the blockage's spacing. The same holds on every side
of the keep-out, for any cell placed at a cut row's end.

Mend (commit 0ff96a4): the rows are cut back by the macros' row halo
(``MACRO_ROWS_HALO_X`` and ``_Y``, 2 um) beyond the keep-out on every side;
104 rows are cut, from (126.26, 122.08) to (154.26, 150.08) um. The
keep-out itself, its placement blockage and its routing blockages are as
before.

Flat timing
-----------

The flat session reads the constraints as sign-off does, and
``at_mean_arrival`` picks, for each clock, the register nearest the mean
clock arrival, from which every port delay then counts. Sign-off times
each partition by its Liberty view, so its mean is that of the top's own
registers; the flat session has the partitions' registers as leaf
registers too, whose mean lies later. On run 24's layout the flat session
launched the input delays at 585.2 ps at SS against the capture register's
475.1 ps, where sign-off's reference (``u_merge/part[1]``) is near the
top's mean. Every port of every clock was launched and captured at that
other latency.

Mend (commit 429c0a4): ``scripts/flat_timing.tcl`` reads, for its corner and
mode, the register that sign-off chose for each clock from sign-off's
constraints as read (``timing/MODE/CORNER/effective.sdc``), and the
constraints' calls of ``at_mean_arrival`` return it. A line that it can't
parse, a clock with two reference registers, none at all, or a register
missing from the flat netlist fail the check; ``check-flat-timing-bad``
gives it a copy with two registers for one clock, and it fails. On run 24's
layout, with the same netlists and parasitics, the four runs then read:

========== ============ =========== ===================================
Corner     Setup (ps)   Hold (ps)   Sign-off's reference for clk_core
========== ============ =========== ===================================
SS func    +9.41        +25.80      ``u_merge/part[1]``
SS shift   +2,818.70    +25.80      ``u_merge/part[1]``
FF func    +237.63      +7.53       ``u_gather/row_data_n[1]``
FF shift   +3,097.89    +7.53       ``u_gather/row_data_n[1]``
========== ============ =========== ===================================

Sign-off on that layout read +9.4 ps at SS and +7.5 ps at FF.

The flow's stages after the tree kept the reference register that the
tree stage chose, because each stage reads the SDC that the one before
wrote. The repair on the global routes (``meerkat_wrf/grt_repair.tcl``) now
reads the SDC again on the global routes, as the ECO already did on the
routed database. On run 24's global-route database the reference of
``clk_core`` moved from a tag register to another and the worst slacks
stayed as they were.

Hold cells on the input paths
-----------------------------

Run 24's paths from ``desc_data[218]`` and ``[217]`` ran through three hold
cells each (333 ps at SS). On its routed top the paths of 355 input ports
went through hold cells, 292 through two or three, 13 through three, and
each port kept 20 to 85 ps of hold slack at FF in a session with
sign-off's libraries, parasitics and constraints. The hold need itself
comes from the clock: the input launches at the reference register's
early arrival and the capture register, behind the descriptor's clock
gate, takes its late arrival at FF with the aging derate on about 300 ps
of tree (``desc_data[218]``: reference at 301.3 ps, capture register at
355.2 ps at FF). The tree stage had put in two of the three; the third
is not in the global route's database and came from one of the later hold
repairs. Each repair adds cells on its own estimate and with its own
margin, and none takes out what an earlier one put in.

Mend (commit 18f2fde): before its hold repair, the repair on the global
routes takes out each hold cell whose paths keep ``HOLD_SLACK_MARGIN`` (15
ps) of hold slack without it (``meerkat_wrf/hold_trim.tcl``), those with
the most slack first, and its hold repair then puts cells back where the
global routes need them. The same step in the ECO on the routed database
stopped (section 4) and was taken out again (commit 511000a).

Global-route overflow
---------------------

All but one of the 70 global-routing cells that overflowed after run 24's
repairs lay on the north edge over ``u_filter0``, the gap and
``u_filter1``, on the nets of the AXI4 pins. The pin placer keeps two
tracks between pins, so the 197 north pins took 46 um of their 48 um edge
(188.0 to 233.9 um), half of them over a partition. The global router
takes M7 over a partition as blocked (it copies the partition's M6
obstruction onto the top routing layer), so those nets ran along the north
edge, in two rows of global-routing cells with about 40 horizontal tracks,
to the port buffers in the gap.

Mend (commit 0ff96a4): ``meerkat_wrf/pins_post.tcl`` keeps the placer's
order and moves the north pins onto consecutive free M7 tracks (those
0.4 um or more from an M7 strap) centred on the gap, one track apart:
201.04 to 217.68 um, 3.4 um of it over ``u_filter0`` and 1.3 um over
``u_filter1``.

3. Top Build
============

=================================== ==================== ====================
Figure                              Run 24               Run 25
=================================== ==================== ====================
Tree: setup / TNS / hold (ps)       -0.90 / -0.9 / +8.5  -73.92 / -884 / +8.47
Tree: hold cells (cts_repair)       3,648                3,846
Global route: setup / TNS (ps)      -54.5 / -342         -361.3 / -27,008
Global route: hold (ps)             -6.7                 -6.38
Global route: overflow (tracks)     419                  0
Clock pins > 25 ps from the tree    350 (46.6 ps)        10,913 (47.6 ps)
Hold cells taken out before repair  n/a                  291 of 2,911
After the repairs: setup / TNS (ps) -28.65 / -57.9       -11.05 / -63.3
After the repairs: hold (ps)        +11.1                -8.14
After the repairs: overflow         425                  0
After the repairs: slew pins        330                  539
Detailed route (minutes, markers)   54, 1 after 64 its.  55, 0 after 13 its.
Routed, before the ECO: setup/hold  -50.9 / n/a          -29.96 / -3.69
=================================== ==================== ====================

The tree stage's and the global route's worst setup lie in the flow's own
bound on ``scan_en`` (3.35 ns from the port to every register's data pin,
set in the flow's mode only, since both sign-off modes hold ``scan_en``):
its placement buffer tree reached ``u_gather/g_bank_out[7].out_q[*]/SE``
through about 60 buffers (3.66 ns at the global route). The repair on the
global routes met it by sizing; the worst ``clk_core`` path read -85.2 ps
at the tree (``u_gather/rrow_data[102]``) and -42.2 ps at the global route.
The mean clock arrival at the global route came 27.5 ps after the tree's
estimate (run 24: 14.5 ps), so most pins differ by more than 25 ps; the
spread from 8.9 to 47.6 ps is led again by bank 1's output registers.
The hold after the repairs (-8.14 ps) is the global route's own estimate
after legalisation and a second global route; the repair itself ended at
+15.0 ps. Why the pins over their slew limit rose from 330 to 539 was not
read.

The detailed route started at about 04:14, after the 15 minutes of the
repair on the global routes, and ended with no marker. The ECO's repair on
the routed database read setup -29.96 ps and hold -3.69 ps on the
extraction, resized 7 cells to a faster threshold voltage (its own setup
to +0.54 ps) and put in 45 hold buffers for 46 endpoints (run 24: 78
resizes, 7 hold buffers); the reroute of every signal net from the kept
guides (1,925 clock nets keeping their wires) ended with no marker. The
extraction after it read setup -0.2 ps and 1,476 pins over 82.8 ps (run
24: +2.4 ps, 1,123); the 537 threshold-voltage swaps took setup to +14.2
ps, and the hold check at FF passed them (471 swapped cells lower no
endpoint below 5 ps). The check also lists 8 endpoints below 5 ps that are
the routed database's own, the worst ``scan_out[25]`` at -41.9 ps in the
flow's constraints, where ``scan_en`` is free; in the shift mode as
sign-off sets it, a session with sign-off's libraries and constraints on
the ECO's extraction read +38.2 ps on that port at FF.

After the ECO the paths of 405 input ports go through hold cells, 260 of
them through two and one (``desc_data[13]``) through three, against 378,
279 and 13 in run 24 (counted on each level's final database, along the
port's buffers to its first other cell); most two-cell chains stand on
the descriptor's inputs, whose registers sit behind the descriptor's clock
gate. ``desc_data[218]`` and ``[217]`` now run through two each.

4. ECO Stop
===========

The ECO's first run on the routed database (with the trim of section 2)
resized 7 cells for setup and stopped at its second hold-cell removal with
``[ERROR GRT-0703] No segment was found in the routing that connects to the
pin position``: with the global router's incremental mode open, the net
that the removal merges has no stored route to the new pin. Commit 511000a
takes the step out of ``flow/eco_repair.tcl``, which is then as before
commit 18f2fde, and the stage ran again from the same routed database.

5. Sign-off
===========

``signoff run --only routing,slack,clocks,electrical`` (10 jobs, 06:30 to
06:47) failed only on the pending row of the routing marker, which had
nothing left under it; the routing and flat-timing rows were removed and
the electrical and clock-layer rows renewed. The whole ``signoff run
--record`` (12 jobs, 06:49 to 07:28) then ended in **SIGNOFF OPEN
meerkat_wrf** (28 passed; open: electrical; ``record`` wrote 15 figures to
``runs/signoff.csv``).

============================= ==================== ====================
Item                          Run 24               Run 25
============================= ==================== ====================
Setup at SS                   +9.4 ps              +14.2 ps
Hold, worst corner            +7.5 ps at FF        +4.2 ps at FF
Clock slew at TT              56.9 ps              57.4 ps
Port skew of clk_core at SS   30.3 ps              38.0 ps
Data slew at SS / TT / FF     360 / 178 / 163 pins 521 / 289 / 261 pins
Routing                       1 marker (M2)        pass
Static IR drop                1.71%                1.71%
DRC, LVS                      pass                 pass
Power at TT                   219.7 mW             220.1 mW
============================= ==================== ====================

The worst setup path at SS runs in the tag unit, from
``u_tags/stage2_key[24]`` to the enable of the clock gate
``u_tags/u_stage2_gate/u_icg_clone3``, and the worst hold at FF is at bank
1's write-data pins from ``u_gather/bank_wdata[29]``. The port skew's farthest register is
``u_reset_core/retime2`` at 471.8 ps against the port registers' mean of
509.7 ps (limit 45.45 ps). The DRC deck ran on 241 of the die's 1,204
windows and passed. Data slew at SS: 196 scan-enable pins of registers in
``u_fill``, ``u_tags``, ``u_gather`` and ``u_merge`` up to 236 ps, which run
24 did not have, 84 ``pred_data``, 4 ``pred_tag``, 1 ``pred_last`` and 3
``scan_out`` ports up to 317 ps (``pred_data[91]``), 73 pins in ``u_regs``,
55 data pins in ``u_gather``, 24 in ``u_footprint``, 19 in ``u_merge``, 10
partition pins of ``u_filter3``, 30 pins of the repairs' buffers and 7
inputs of clock-tree buffers up to 211 ps.

The project's flat timing (``make check-flat-timing``, with this run's
sign-off parasitics and constraints as read) passed at every corner and
mode: setup +14.25 ps at SS and +233.74 ps at FF in func, hold +24.95 ps at
SS and +4.24 ps at FF. ``make -k check-reset-sim check-scan-sim
check-targets check-clock-layers`` passed the reset simulation, the scan
shift through all 32 chains (39,689 scan flops), the floorplan checks of
both levels (the top's ``keepout`` and ``axi_pins`` among them), SLVT (top
10.5%), derates and latency, and failed the clock-layer rule at both
levels: partition 85 shapes of 54 trunk nets (unchanged), top 392 shapes
of 66 trunk nets outside M6-M7 (run 24: 173 of 53), 173 of them on M5 and
77 on M4.

.. image:: img/meerkat_wrf_routed_run25.png

6. Open
=======

- The top is not signed off: data slew (521 pins at SS) and the
  project's clock-layer rule (``signoff/pending``).
- The scan-enable pins' slew is new in this run. The placement's buffer
  tree of ``scan_en`` missed the flow's own 3.35 ns bound by 361 ps at the
  global route (run 24's tree met it at the tree stage), the repair on the
  global routes met the bound with moves that may take buffers out, and
  its own count of pins over their slew limit rose from 330 to 539. How
  the tree came out longer and which move left the slew were not read.
- The clock-layer rule's shapes rose from 173 to 392 on the top; not read
  by net beyond the kinds in section 5.
- The trim of hold cells on the routed database (section 4) is not
  mended: it would need each merged net's route taken off before the
  global router's incremental update.
- The stages after the tree still read the reference register that the
  stage before wrote, apart from the repair on the global routes and the
  ECO; the final report (``6_report``) times with the tree stage's
  choice.
- No ECO or metal-patch script was written for run 24's marker; run 25's
  layout needed none.
- As before: data slew without a routed slew repair, the 8 endpoints
  below 5 ps in the ECO's hold check in the flow's own mode
  (``scan_out[25]`` at -41.9 ps with ``scan_en`` free), and the stamps of
  ``flow/flow.mk``.

.. ----------------------------------------------------------------------------
.. 24_flush_and_register_mends.rst  Both levels rebuilt after two RTL mends
.. ----------------------------------------------------------------------------

=====================================================================
Run 24: Both Levels Rebuilt After the Flush and Register Mends
=====================================================================

1. What Ran
===========

Run 24 rebuilds both levels from synthesis in an empty build folder, on
12 threads, after two mends of the top's RTL (commit 7a95b7b, section 2).
The partition's stages and views were built first (``make -f flow/flow.mk
wrf_filter-stages wrf_filter-handoff FLOW_CORES=12``, 20:48 to 21:57);
then ``make signoff FLOW_CORES=12 SIGNOFF_PARTITION_CORES=3
SIGNOFF_FULL_CORES=14`` built the top from synthesis to its detailed route
and stopped in the ECO stage with RSZ-0074 (section 4). After the fix of
commit 25e45c4 the top's ECO, final and view stages were run by hand with
their ``flow/flow.mk`` targets on the same threads, and both levels were
signed off by hand (section 5). The flow scripts are run 23's apart from
that fix.

2. RTL Change
=============

Two faults of the top's RTL were mended in ``wrf_tags``, ``wrf_footprint``
and ``wrf_regs``; the partition is unchanged.

- Flush. The tag stage closed ``fp_ready`` during a flush and its flush
  condition counted only the blocks it had taken, so a block accepted on
  ``desc_`` before the CTRL.FLUSH write but still in the footprint unit
  entered the tag stage after the invalidation and left lines of the old
  slot registers valid for the next descriptor. ``fp_ready`` now stays
  open during a flush, and the flush also waits for the footprint unit's
  ``fp_occupied`` (its ``busy`` or ``record_valid``).
- Register access cut by a reset. The register file's core half cleared
  both toggles while either reset held it, so a request that set the
  toggle to 0 before the protocol side learned of the reset was answered
  OKAY with the previous access's data. The core half now follows the
  request toggle while in reset and answers as an error, which the
  protocol side returns as SLVERR with zero data.

Both cases are tested in the top-level bench (runs ``cache`` and
``reset_core``), which fail on the RTL before the mend, in
``cache_tags_tb`` and ``front_footprint_tb``, and in ``tag_pipeline.m``
(tile cache protocol document, sections 7 and 8). On the mended RTL the
bench passes 12 of 12 runs, 28 of 30 mutants are caught (19 of 20 in
control logic) and coverage is 98.5% of lines and 96.9% of branches.

3. Partition
============

The partition's stages took 69 minutes, its detailed route 43 minutes.
Its routed picture is the same file, byte for byte, as that of runs 20
and 21 (``runs/img/wrf_filter_routed_run21.png``), and its sign-off figures
are theirs. Commit 25e45c4 changed ``flow/eco_repair.tcl``, an input of the
partition's ECO stage, whose run ends before reading the database where
the level sets no ``WRF_ECO_REPAIR`` ("nothing repaired" in its log), so the
stamps of the partition's ECO, final and view stages were recorded again
with ``flow/stages.py stamp`` on the unchanged results. Its whole ``signoff run`` from the ``make signoff``
recipe (3 jobs) failed one bench run, because it read the testbench while
the tests of section 2 were being written; it was run again by hand on
the committed testbench (3 jobs, from 23:41), with the result of section 5.

4. Top Build
============

The top's synthesis started at 21:57 and its tree at about 22:18. The
figures below are each stage's own, against run 23.

==================================== ==================== ====================
Figure                               Run 23               Run 24
==================================== ==================== ====================
Tree: setup / TNS / hold (ps)        -0.56 / -0.6 / +7.8  -0.90 / -0.9 / +8.5
Tree: hold cells (cts_repair count)  3,899                3,648
Tree: buffers moved to their loads   8 (bank buffers)     8 (bank buffers)
Global route: setup (ps)             -69.0                -54.5
Global route: TNS (ps)               -2,891               -342
Global route: hold (ps)              +2.2                 -6.7
Global route: overflow (tracks)      389                  419
Clock pins > 25 ps from the tree     19 (31.1 ps)         350 (46.6 ps)
After the repairs: setup (ps)        +0.3                 -28.65
After the repairs: TNS (ps)          0                    -57.9
After the repairs: hold (ps)         +11.4                +11.1
After the repairs: overflow          417                  425
After the repairs: slew pins         381                  330
Detailed route (minutes, iterations) 39, 8                54, 64
Routed, before the ECO: setup (ps)   -14.0                -50.9
==================================== ==================== ====================

The clock pins over 25 ps are led by the output registers of bank 1
(``u_gather/g_bank_out[1]``), whose arrivals at the global route came up
to 46.6 ps later than the tree's estimate; the mean over all 13,891 pins
is +14.5 ps. The detailed route ran beside a CI run for about 15 of its
54 minutes, and it ran all 64 iterations (run 23: 8) because one Metal Spacing
marker on M2 stayed from about the fifteenth on: the net ``net57322`` from
``wire57332`` to the output of ``load_slew57333`` (a BUFx3 of the placement's
repair) passes 15 nm from the M2 obstruction of the east edge tap cell
``PHY_EDGE_ROW_504_east_1_Left_2049`` at (152.26, 137.3) um, beside which
the buffer stands. The ECO's reroute ended with one marker of the same
net and tap cell, 0.2 um further north.

The ECO stage stopped at its first setup move with RSZ-0074 ("Failed to
build tree from global routes for pin 'u_gather/sel_right_end[0]$_DFF_P_/QN'
and net 'net28886' ... found route to 1 pins, expected 3"): the resizer
rebuilds a net's tree from the global routes stored with the routed
database, and that net's guide reached one of its three loads. Buffering,
buffer removal and cloning are the moves that need the tree, and run 23's
repair had used sizing alone, so commit 25e45c4 leaves those moves out of
the setup repair. The stage then ran from 23:51 to 00:45: the setup repair
resized 78 cells (9 up, 69 to a faster threshold voltage) and took the
repair's own setup from -50.9 ps to +4.4 ps, the hold repair put in 7 hold
buffers for 20 endpoints, and the reroute of every signal net from the
kept guides (1,821 clock nets keeping their wires) took 43.5 minutes and
its 64 iterations. The extraction after it read setup +2.4 ps, with 1,123
pins over 82.8 ps; the threshold-voltage swaps (413) took setup to +10.9
ps, and the hold check at FF passed them (379 swapped cells lower no
endpoint below 5 ps).

5. Sign-off
===========

The partition's whole ``signoff run`` on the committed testbench ended in
**SIGNOFF PASS wrf_filter** (29 passed; frozen, antenna, rebuilt, levels
and faults not applicable), with the figures of runs 21 to 23 (setup
+17.1 ps at SS, hold +9.6 ps at FF, 27.86 mW).

The top was signed off by hand from 00:54: ``signoff run --only
slack,clocks,electrical`` (5 jobs) beside a whole ``signoff run
--record`` (9 jobs) with run 23's pending rows. The first ended in SIGNOFF
FAIL for one reason: the clocks check passed, so the pending row
``meerkat_wrf:clocks`` had nothing under it and had to go. The whole run
also failed routing on the marker of section 4, for which no row was
pending. It was stopped at 01:29, before its DRC had ended, the rows were
renewed (clocks removed, routing added, electrical and flat timing with
run 24's figures), and the whole run was started again with ``--record``
(12 jobs, 01:29 to 02:00), beside ``make -k checks``. It ended in
**SIGNOFF OPEN meerkat_wrf** (27 passed; open: routing, electrical;
``record`` wrote 15 figures to ``runs/signoff.csv``).

============================= ==================== ====================
Item                          Run 23               Run 24
============================= ==================== ====================
Setup at SS                   +11.7 ps             +9.4 ps
Hold, worst corner            +7.8 ps at FF        +7.5 ps at FF
Clock slew at TT              70.5 ps, 2 pins      56.9 ps, none over
Port skew of clk_core at SS   48.7 ps              30.3 ps
Data slew at SS / TT / FF     377 / 174 / 152 pins 360 / 178 / 163 pins
Routing                       pass                 1 marker (M2 spacing)
Static IR drop                1.71%                1.71%
DRC, LVS                      pass                 pass
Power at TT                   219.9 mW             219.7 mW
============================= ==================== ====================

The clocks check passes at the top for the first time: the port skew of
``clk_core`` is 30.3 ps at SS (limit 45.45 ps), its farthest register
``u_footprint/tag[1]`` at 483.5 ps against the port registers' mean of
513.8 ps, and the worst clock slew at TT is 56.9 ps on
``u_tags/g_line[115].tag_entry[4]`` (limit 60 ps). The clock tree was built
by the same scripts as run 23's, on a new placement, and what moved the
level-4 net of run 23's record off the prediction port's registers was
not read. Data slew: 170 pins in ``u_gather`` up to 198 ps, 70
``pred_data``, 5 ``pred_tag`` and 3 other ``pred_`` ports up to 294 ps
(``pred_data[35]``), 19 in ``u_regs``, 13 ``axi_araddr`` ports, 10 in
``u_footprint``, 7 in ``u_merge``, 23 inputs of the repairs' buffers, and
25 inputs of clock-tree buffers up to 200 ps (the two bank feed buffers
and leaf buffers of the register tree). The DRC deck ran on 241 of the
die's 1,204 windows and passed; the routing check found the marker of
section 4. The top has 42,706 cells without buffers and ties (sign-off's
size check, at most 48,000).

The project's checks (``make -k checks``) passed reset simulation, SLVT
(top 10.4%), derates, latency and the floorplan checks of both levels, and
failed flat timing on setup at SS in func: -20.39 ps (TNS -40.04 ps) on two endpoints, the input ports
``desc_data[218]`` and ``desc_data[217]`` to ``u_footprint/mat4[26]`` and
``mat4[25]``, each through three hold buffers (333 ps); the flat session
launches the input delay at a clock latency of 585.2 ps against the
register's 475.1 ps (run 23: -4.36 ps from ``desc_valid``). They also
failed the clock-layer rule at both levels (partition 85
shapes of 54 trunk nets, unchanged; top 173 shapes of 53 trunk nets
outside M6-M7, run 23: 200).

.. image:: img/meerkat_wrf_routed_run24.png

6. Open
=======

- The top is not signed off: data slew (360 pins at SS), the routing
  marker on M2 beside the east edge tap cell, and the project's
  clock-layer rule and flat timing (``signoff/pending``).
- The routing marker: move ``load_slew57333`` off the tap cell's edge in a
  scripted ECO on the routed database and reroute its nets, or keep the
  placement's repair buffers one site from the edge cells.
- Data slew without a routed slew repair, the north-edge overflow (425
  tracks after the repairs) and the stamps of ``flow/flow.mk``: as run 23's
  record left them.
- The global route put 350 clock pins more than 25 ps after the tree's
  estimate (bank 1's output registers up to 46.6 ps; run 23: 19); the
  clocks check passed all the same, and the cause was not read.
- Flat timing: why the flat session launches input delays at a latency
  110 ps above the capture register's was not read.

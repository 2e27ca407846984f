.. ----------------------------------------------------------------------------
.. integration.rst  Chip integration notes for Meerkat-WRF
.. ----------------------------------------------------------------------------

==================================
Meerkat-WRF Integration Notes
==================================

1. Design
=========

Meerkat-WRF is delivered as one hard block, ``meerkat_wrf``, of 420.78 x
272.16 um on ASAP7. It contains four copies of the hardened filter partition
``wrf_filter`` (203.31 x 83.16 um), eight ``fakeram_256x128`` cache banks in
the band between them, and the top's own logic. It runs at 1.1 GHz under an
automotive grade with a 15-year powered-on mission profile. Its ports,
registers and behaviour are specified in the interface specification.

The hand-off set of each level is built by ``make release`` (or
``make LEVEL-release``) from the level's routed database into
``build/release/LEVEL/``. Its ``MANIFEST`` lists every file with its size,
SHA-256, the flow stage or database that it came from and the commit that
made it. The partition's figures below come from run 28 (commit 75469f0)
and the hand-off set that ``make wrf_filter-release`` built from its routed
database. The top's come from run 21, the build of release 1.0 (commit
1692c6a), and its hand-off set, except where a section names an earlier
run. The top was rebuilt on run 28's partition in run 28 and again from
its global route in run 29. Run 28's layout failed its whole sign-off
(hold at FF, -7.7 ps on 19 input-port paths, and data slew; its figures
are in the README) and is not released; run 29's was stopped after its
ECO and not signed off.

The partition is signed off (run 28). The top is not, and section 10 lists
what is open. Every figure that rests on the SRAM views is an estimate, because
those views are typical-only.

2. Release Contents
===================

Each level's folder holds the following files.

================================ ==========================================================
File                             Content
================================ ==========================================================
``LEVEL.gds``                    Layout. The top's GDS holds the four partitions' layout;
                                 the SRAM banks and windows are the kit's empty views
``LEVEL_lvs.v``                  LVS netlist with supply pins and every tap, fill and
                                 decap cell
``LEVEL.v``                      Final netlist without physical cells, for timing and
                                 simulation
``LEVEL.spef``                   Parasitics of the kit's one extraction corner, for every
                                 timing corner
``LEVEL_func.sdc``               Constraints of the functional mode
``LEVEL_shift.sdc``              Constraints of the scan shift mode
``LEVEL.lef``                    Abstract: pins, obstructions, supply pins
``LEVEL_ss.lib``                 Timing model at SS, 0.63 V, 100 C, with the aged derates
``LEVEL_ff.lib``                 Timing model at FF, with the clock-cell aging derate
``LEVEL_tt.lib``                 Timing model at TT
``LEVEL_models.txt``             The models' port timing against the database's own
``grade_derate.tcl``             The grade's derates for a chip-level session
``wrf_derate.tcl``               The factor table that ``grade_derate.tcl`` reads
``layer_rules.tcl``              Routing and clock layers, and the monitor keep-out
================================ ==========================================================

Each SDC file is written by OpenSTA from the committed constraints with the
mode set, so it reads no other file. Its port delays count from the clock
pin of the register nearest the mean clock arrival (``-reference_pin``),
which is a pin of ``LEVEL.v``. It holds no derates, because they depend on
the corner.

The release runs its own checks, and any failure stops it:

* The GDS holds exactly one top cell and, at the top, four placed
  partitions with their shapes.
* Each abstract is read into a fresh OpenROAD session with the kit's
  technology LEF. It has a pin with shapes for every port of the netlist and
  both supply pins, covers its outline on every routing layer up to the
  level's top routing layer (the keep-out aside, section 7), and is placed
  at R0 and MY with every pin inside its outline.
* Each SDC file is read over the final netlist alone without a message.
* Each model agrees with the database's own timing within 1 ps at the
  SDC's loads (section 5.3).

``make release-checks-bad`` runs the abstract, SDC and model checks on bad
inputs, each of which must fail.

3. Outline, Pins and Layers
===========================

3.1 Pin edges
-------------

The top's pins are placed as follows. The edges and layers are those of
run 21's database, on which the floorplan check's ``pins`` and
``pin_access`` items pass; the extents and counts were read on run 17's,
and run 21 widened the east gap beside bank 7 from 4 to 10 um.

======= ================ ====== ===== ===============================================
Edge    Extent (um)      Layer  Pins  Ports
======= ================ ====== ===== ===============================================
West    y 18.0 to 271.3  M4     436   ``desc_``, ``lite_``, ``rst_``, ``scan_``,
                                      ``test_mode``, ``clk_lite``, and ``clk_core``
                                      at y = 138.06 um
North   x 190.5 to 230.3 M7     197   ``axi_`` and ``clk_fabric``, centered on the
                                      gap between ``u_filter0`` and ``u_filter1``
East    y 167.8 to 187.1 M4     140   ``pred_``
======= ================ ====== ===== ===============================================

The partition's 406 signal pins are on M5 along its south edge, from x =
12.8 to 191.0 um. Its functional pins take the eastern 90 um of that edge.
In the top, ``u_filter0`` is placed R0, ``u_filter1`` MY, ``u_filter2`` MX
and ``u_filter3`` R180, so that every partition faces the band with its pin
edge. Both abstracts carry ``SYMMETRY X Y``.

3.2 Layers
----------

The layer rules of both levels are given below. ``layer_rules.tcl`` sets
them as Tcl variables (``wrf_layers(LEVEL,KIND)``).

============== ========= ========= ========== ========= ==========
Level          Signals   Clocks    Power only Pins      Supply pins
============== ========= ========= ========== ========= ==========
wrf_filter     M2-M6     M5-M6     none       M5        M6
meerkat_wrf    M2-M7     M6-M7     M8-M9      M4, M7    M9
============== ========= ========= ========== ========= ==========

The clock layers apply to clock nets above the last buffer level. Neither
routed level meets that rule yet (section 10). Each abstract obstructs its
whole outline on every layer that the level occupies, M1 to M6 for the
partition and M1 to M9 for the top, so the chip routes no signal over the
block.

4. Clocks and Resets
====================

4.1 Clocks
----------

The block has three clocks, listed below.

============== ============= =============================================================
Port           Frequency     Source
============== ============= =============================================================
clk_core       1.1 GHz       Chip clock
clk_lite       550 MHz       ``clk_core`` divided by two outside the block, rising edges
                             aligned with those of ``clk_core`` at the ports
clk_fabric     800 MHz       Memory fabric, asynchronous to both
============== ============= =============================================================

``clk_lite`` is timed as a clock generated from the ``clk_core`` port, and
the register exchange between the two domains has no synchronizer. The
block's timing takes the rising edges at the two ports as coincident, so
any skew that the chip leaves between them comes off the margins of the
paths between the two domains. The block balances its own two trees to each
other. ``clk_fabric`` meets the other domains only through asynchronous
FIFOs and reset synchronizers.

4.2 Resets
----------

Each clock has its own asynchronous active-low reset. Every reset input is
synchronized into its own domain and into each domain that it talks to, by
seven synchronizers in the top: the core reset into all three domains, and
the AXI4-Lite and fabric resets into their own domain and the core domain.
A reset takes effect at the second or third rising edge of each domain's
clock. The partitions get the core reset from its synchronizer, so their
``rst_core_n`` is synchronous.
At power-on every reset input must be held low for at least six cycles of
its own clock while the clocks run. The effect of each reset asserted alone
is given below, from the RTL and the interface specification, section 9.

============== ================================================================
Reset          Effect
============== ================================================================
rst_core_n     The datapath, cache tags, registers and the four partitions
               return to reset, and the blocks in flight are lost.
               ``desc_ready``, ``lite_awready``, ``lite_arready`` and
               ``pred_valid`` are low. A register access already accepted is
               answered with SLVERR. The fabric side drains its outstanding
               bursts and issues no request until they are done.
rst_lite_n     Only the AXI4-Lite protocol logic resets, with the core half of
               the register handshake. Registers and traffic are kept. Every
               ``lite_`` output is low during the reset.
rst_fabric_n   Outstanding bursts are dropped and the fetch ID advances.
               ``axi_arvalid`` and ``axi_rready`` are low during the reset.
               The core side requests again every line that was queued or in
               flight, so every block completes with correct data.
============== ================================================================

The ``desc_`` port accepts its first transfer at the fifth or sixth rising
edge of ``clk_core`` after ``rst_core_n`` rises, and the ``lite_`` port at
the sixth or seventh of ``clk_lite``. The memory and the interconnect need
not be reset with ``rst_fabric_n``. Each reset port is bounded by
``set_max_delay`` without clock latency (909 ps in the functional mode) and
has no hold check.

5. Port Budgets and Timing Views
================================

5.1 Budgets
-----------

The chip's side of every port is budgeted as an external input or output
delay, at most the value below and at least zero. It counts from the mean
arrival of the block's clock at its port registers, taken at the register
that each SDC names as its reference pin.

=============================== ============ ============ ============
Ports                           Clock        Functional   Scan shift
=============================== ============ ============ ============
``desc_``                       clk_core     410 ps       410 ps
``pred_``                       clk_core     360 ps       360 ps
``axi_``                        clk_fabric   625 ps       625 ps
``lite_``                       clk_lite     1000 ps      1000 ps
``scan_in``, ``scan_out`` 0-29  clk_core     300 ps       1500 ps
``scan_in``, ``scan_out`` 30    clk_lite     300 ps       1500 ps
``scan_in``, ``scan_out`` 31    clk_fabric   300 ps       1500 ps
``scan_en``, ``test_mode``      clk_core     300 ps       1500 ps
=============================== ============ ============ ============

In the scan shift mode every clock runs at 200 MHz. Each input is driven by
a ``BUFx2_ASAP7_75t_R`` and each output loads 10 fF in the SDC. The setup
uncertainty is 27.3 ps on ``clk_core``, 54.6 ps on ``clk_lite`` and 37.5 ps
on ``clk_fabric`` (150 ps in shift), and the hold uncertainty is 8 ps.

The partition's own budgets, against ``clk_core``, are 600 ps on ``row_``,
450 ps on ``out_ready``, ``rst_core_n``, ``out_`` and ``slot_free``, and
300 ps on the scan ports (1500 ps in shift). They concern the top alone.

5.2 Timing models
-----------------

Each Liberty model describes one level in the functional mode at one
corner: the setup and hold of every input against its clock port, the
clock-to-output of every output as a table over its load, and the least and
greatest insertion delay of each clock port (``min_clock_tree_path`` and
``max_clock_tree_path``). They are written by ``write_timing_model`` from
the routed database and its extraction, without driving cells and with no
clock source latency. The chip's own drivers and loads are then timed by
the chip.

``write_timing_model`` leaves the SDC's derates out, so each value is
replaced by the same figure timed with the grade's derate script on the
same database (``flow/handoff/model.tcl`` and ``derate_model.py``). The
models therefore carry the derates once. ``grade_derate.tcl`` sets the
grade's derates on every other cell of a chip session and sets the models'
instances back to 1.0. A clock-to-output table is set to the derated figure
at the SDC's 10 fF load, and the delay that another load adds or takes
away is scaled by the late cell derate. Each reset port of the top has a
setup arc against the clock of every domain whose synchronizers it reaches,
which ``write_timing_model`` makes from the SDC's ``set_max_delay`` bound.
The scan ports keep their arcs in the functional mode, where ``scan_en`` is
0. The shift mode has no model and is timed from the netlist with
``LEVEL_shift.sdc``.

The models give the following insertion delays from each clock port to
the registers and memories of the level, for a rising edge (the
partition's release of run 28's database, the top's of run 21's). The greatest delay of the top's ``clk_core`` is that of the
gather's gated bank-output branch.

============== ========== ==================== ==================== ====================
Level          Clock      SS (ps)              FF (ps)              TT (ps)
============== ========== ==================== ==================== ====================
wrf_filter     clk_core   194.9 to 350.3       120.9 to 207.6       147.9 to 250.9
meerkat_wrf    clk_core   413.0 to 760.4       264.8 to 537.6       319.9 to 607.9
meerkat_wrf    clk_lite   473.7 to 558.2       286.7 to 334.3       354.1 to 402.0
meerkat_wrf    clk_fabric 153.6 to 260.4       99.4 to 158.3        119.4 to 189.4
============== ========== ==================== ==================== ====================

The models give only the greatest clock-to-output of each output. For a
hold check at the receiver, the least clock-to-output is listed in
``LEVEL_models.txt``. The top's models hold the four partitions as their
flow views, as the top's sign-off does.

5.3 Model accuracy
------------------

``LEVEL_models.txt`` sets each model's worst value of each port group
against the same figure timed on the database with the derate script at
the SDC's loads, and lists the worst slack of the group and the one in the
sign-off's listing. The check fails when a difference exceeds 1 ps. The
report also gives the difference without the external load, where a
clock-to-output table, a lumped load, strays from the routed net. Without
the load the tables read up to 4.6 ps above the routed nets in the
partition (run 28) and up to 24.6 ps in the top (run 21), both on
``scan_out``, and every group agreed within the tolerance. A model is therefore exact at 10 fF and
pessimistic for a smaller load.

6. Scan and Test Mode
=====================

The top has 32 scan chains. Chains 6N to 6N + 5 run through partition
``u_filterN``, chains 24 to 29 through the top's ``clk_core`` registers,
chain 30 through ``clk_lite`` and chain 31 through ``clk_fabric``. Every
chain stays in one clock domain, so no lock-up latch is needed. In shift,
``scan_en`` and ``test_mode`` are 1 and every clock runs at 200 MHz.
``test_mode`` bypasses the reset synchronizers, so the reset ports drive
the registers directly, and ``scan_en`` is the test enable of every clock
gate. The shift simulation of the routed levels of run 17 shifted 39,688
scan flops through the 32 chains in 2,346 cycles.

``LEVEL_shift.sdc`` constrains the shift mode. In the functional mode both
test inputs must be held at 0.

7. Monitor Keep-out
===================

The chip's process and aging monitor goes into a keep-out of 24 x 24 um in
the top, from (128.260, 124.080) to (152.260, 148.080) um in the block's
own coordinates, that is centered a third of the way in from the west edge
at mid-height. The block has no rows, no cells and no shapes on M1 to M4
there. It uses M5 to M9 over it.

The top's abstract leaves M1 to M4 and the layers below them open over the
keep-out and obstructs them everywhere else. ``wrf_keep_out_at INSTANCE``
(``layer_rules.tcl``) gives the keep-out in the chip's coordinates for a
placed instance. Note that the abstract offers no route into the keep-out:
M1 to M4 are obstructed around it and M5 to M9 over it, so the monitor's
signal and supply connections need a path that is not part of this release
(section 10).

8. Power
========

The top's supply pins are its M9 straps, 2 um wide on an 8 um pitch, laid
so that a VDD strap runs under every VDD bump column (x = 20 + 40k um) and
a VSS strap under every VSS column (x = 40k um). The chip feeds each rail
at bump pads on a 40 um pitch, VSS offset by half a pitch in both
directions, which gives 77 VDD and 60 VSS bumps over the block, each
feeding its M9 strap at three points under its 16 um pad
(``signoff/meerkat_wrf.bumps.toml``, written by ``make power-sources``).
Run 17's database had the M9 straps on a 9.6 um pitch, with some bumps
moved up to 5 um to reach a strap.

The specification's static IR-drop limit of 3% is shared between the
levels, because their drops add: 1.0% inside a partition and 2.0% in the
top. A partition's drop is analysed with its sources at the top's 570 M6
to M7 via contacts of each net over it (``signoff/wrf_filter.contacts.toml``),
not over its whole M6 pins. The analysis counts 5 mW for each
``fakeram7_64x256`` and 8 mW for each ``fakeram_256x128``. The results of
the partition's sign-off run of run 28 and the top's of run 21 are listed
below.

================ ================ ============== ==============================
Level            Power, TT        Drop           Limit
================ ================ ============== ==============================
wrf_filter       27.91 mW         0.61% (VDD),   1.0% (met)
                                  0.62% (VSS)
meerkat_wrf      220.3 mW         1.79% (VDD),   2.0% (met)
                 (each partition  1.77% (VSS)
                 at 27.86 mW)
================ ================ ============== ==============================

The top's worst drop on both rails lies at bank 6's clock buffer, near the
band's east end (run 21). Run 17's top read 3.17% on VDD, before the grid
was mended at its cause (a row rail that the M5 straps missed beside the
banks).

9. Derates
==========

The grade is applied by derates that only tighten the kit, in every SDC and
in ``grade_derate.tcl``, as given below.

======== ===================================== ============ =========== ===================
Corner   Cells, late                           Cells, early Nets        SRAM views
======== ===================================== ============ =========== ===================
SS       1.09 (5% OCV and 4% aging)            0.95         1.05 / 0.95 1.14 / 0.90
FF       1.05, clock cells 1.08 (3% aging)     0.95         1.05 / 0.95 1.10 / 0.90
TT       1.05                                  0.95         1.05 / 0.95 1.10 / 0.90
======== ===================================== ============ =========== ===================

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with TT
for power. To use the models, set ``wrf_corner`` and source
``grade_derate.tcl`` after reading them.

10. Open Items
==============

The partition passed its whole sign-off in run 28 (SIGNOFF PASS, setup
+16.4 ps at SS, hold +9.4 ps at FF), and its hand-off set was built from
that database with every view check passing. ``signoff run --release`` was
not run on it. The project's own clock-layer rule still misses on it. The top is not signed off: its sign-off on run 21's
database is open on the items below, which stand in ``signoff/pending``.
Its hand-off set was built from that database with every view check
passing, so its models, budgets and abstract describe the block as it is,
misses included.

=============================== ==============================================================
Item                            Figure (run 21)
=============================== ==============================================================
Top output budget               ``scan_out[20]`` -26.0 ps at SS in the functional mode (2 of 252
                                outputs), a scan path from ``u_filter3`` across the band to the
                                west edge; register setup is met (+5.7 ps at SS)
Top hold                        -18.4 ps at FF on 50 endpoints (``u_gather/edge_hot[16]``)
Top clock slew and port skew    77.9 ps at TT on 6 register clock pins (limit 60 ps); port
                                skew of ``clk_core`` 54.2 ps at SS (limit 45.45 ps) on 9
                                prediction-port registers
Top data slew                   609 pins over 90 ps at SS, up to 359 ps
Top global routing              353 tracks of overflow before detailed routing, which ended
                                clean
Clock layers                    Partition: 151 shapes of 93 nets on M4 (run 28); top: 177
                                shapes of 84 nets outside M6-M7
Flat timing                     Setup -53.8 ps at SS from ``scan_in[8]`` across the band into
                                ``u_filter1``, where the sign-off, timing the partition by its
                                view, passes
Monitor connections             No route into the keep-out in the abstract (section 7)
=============================== ==============================================================

The output-budget and flat-timing items lie on scan paths timed at the
functional clock. ``scan_out`` carries no functional data, so they bind a
chip that samples ``scan_out`` or drives ``scan_in`` at that clock; in the
shift mode (200 MHz) both pass.

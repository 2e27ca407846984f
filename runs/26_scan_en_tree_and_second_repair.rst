.. ----------------------------------------------------------------------------
.. 26_scan_en_tree_and_second_repair.rst  Top rebuilt for run 25's two rises
.. ----------------------------------------------------------------------------

=================================================================
Run 26: scan_en Tree, Second Repair on the Global Routes
=================================================================

1. What Ran
===========

Run 25's top read two listed misses worse than run 24's: data slew on 521
pins at SS (run 24: 360) and 392 clock shapes outside M6-M7 (run 24: 173).
Run 26 reads the causes (section 2), mends them in the placement and
route-stage scripts (commit 1ac7033), and rebuilds the top from its
placement on run 24's synthesis and RTL and run 24's partition, on 12
threads. The stages ran from ``meerkat_wrf-stages`` (placement stale) in
two scripts: placement, tree and global route (09:55 to 10:26, with one
restart of the placement after a fault of the new script, section 4), then
detailed route, ECO, final and views (10:33 to 12:40). Sign-off ran by
hand from 14:20: ``--only routing,slack,clocks,electrical`` into its own
folder, and the whole ``--record``.

2. Causes
=========

Scan-enable slew
----------------

On run 25's global-route database ``scan_en`` drove 15,147 pins through
940 buffers, up to 64 deep: the placement's design repair had buffered it
as a chain, each buffer driving about 15 scan-enable pins and the next
buffer. Its last pin came 3.38 ns after the port with placement
parasitics, against the flow's own 3.35 ns bound on ``scan_en``. The tree
stage's setup repair (worst -609.9 ps at an SE pin) and the global route's
(-361.3 ps) each took buffers out of the chain to meet that bound, which
left the remaining buffers driving larger groups: those are the 196 SE
pins over the limit. Run 24's chain was 48 deep and met the bound at the
global route, so nothing was taken out.

Mend: ``meerkat_wrf/scan_en_tree.tcl``, called from the placement
repair's ``resize_pre.tcl``, takes out every buffer behind the port's
input buffer and builds a tree from the pins up: groups of at most 24 pins
within 30 um (half perimeter), then 8 buffers within 80 um and 8 within
200 um, each split at the median of its longer side, one buffer at each
group's centroid (``WRF_SCAN_EN_TREE`` in ``config.mk``). On run 25's
global-route database (trial t26b, placement parasitics) it made 764
buffers in four levels; the last pin came 680 ps after the port with a
worst SE slew of 70 ps, and 535 ps after the design repair. In run 26 it
made 720 buffers for 14,251 pins at placement, and no SE pin is among the
setup repairs' endpoints or over the slew limit.

Slew left by the repair on the global routes
--------------------------------------------

The repair on the global routes (``meerkat_wrf/grt_repair.tcl``) times
each net that it makes or changes without its route: its log of run 25
carries ``Missing route to pin`` (EST-0026) on 1,000 pins before the
message limit. Its slew repair ended with none left by its own count, and
the global route after it read 539 pins over. Mend: the slew, setup and
hold repairs run a second time inside an incremental global route, on the
routes of the repaired design, and each net that they change is routed at
once. On run 25's database with the slew repair alone (trial t26a) the
pins over fell from 539 to 149 and setup went from -11.1 to -103.5 ps
(-87.3 ps off that run's ``scan_en`` chain), hence the setup and hold
repairs after it.

Clock shapes below M6
---------------------

Of run 25's 392 shapes, 385 were there before the ECO, and the longest
were the global router's: 22 pieces on M5 of ``u_gather_u_bank2_u_ram_clkbuf_net``
up to 56 um, in its guides. ``flow/clock_guides.tcl``, which the partition
has used since run 20, lifts such guides to the clock layers; on run 25's
global route it would have moved 301 guides of 36 trunk nets. The route
stage now sources it after its last global route. In run 26 the global
route left no trunk guide below M6 to lift (0 moved, before and after the
repairs), so what the clock-layer check finds in run 26 are the detailed
router's pieces inside the pins' own global-routing cells (section 3).

3. Results
==========

=================================== ==================== ====================
Figure                              Run 25               Run 26
=================================== ==================== ====================
scan_en buffers, depth (global rt.) 940, 64              720 (placement), 4
Global route: setup / TNS (ps)      -361.3 / -27,008     -154.5 / -662
Global route: hold (ps)             -6.38                -8.35
Global route: overflow (tracks)     0                    362
After the first repairs: slew pins  539                  428
After the first repairs: setup/hold -11.05 / -8.14       -27.24 / +9.55
After the second repairs: slew pins n/a                  208 (132 after slew)
After the second repairs: setup/hold n/a                 -38.97 / +15.01
After the repairs: overflow         0                    399
Detailed route (minutes, markers)   55, 0                46, 0
ECO: pins over 82.8 ps, extracted   1,476                886
ECO: setup before / after swaps     n/a                  +2.5 / +12.8 ps
=================================== ==================== ====================

The top's whole ``signoff run --record`` ended in SIGNOFF FAIL meerkat_wrf
(27 passed; failed: clocks; open: electrical; section 6). DRC passes on
241 of 1,204 windows, LVS, static IR drop (1.71%) and power (220.07 mW at
TT) pass. In detail, from the same checks run alone
(``signoff run --only routing,slack,clocks,electrical``, run 26):
routing passes (6 of 6), slack passes (42 of 42; setup +12.8 ps at SS,
hold +9.9 ps at FF), clocks fails (21 of 22): the port skew of
``clk_core`` is 46.98 ps at SS against 45.45 ps (run 25: 38.0 ps), on one
of 401 port registers, ``u_footprint/mat4[23]``, clocked at 459 ps against
the mean of 506 ps; clock slew is 57.7 ps at TT. No step of the run
balanced that register, and no ECO for it was run. Electrical is open: data slew on 217 pins at SS, 114 at TT and
103 at FF (run 25: 521, 289, 261; run 24: 360, 178, 163), no SE pin among
them. Left at SS: 85 ``pred_data``, 3 ``pred_tag``, ``pred_last``,
``pred_error`` and 3 ``scan_out`` ports, up to 372 ps at ``pred_data[19]``
(run 25: 317 ps), whose drivers stand 115 to 155 um west of the east-edge
pins beyond the banks; 102 pins inside the top's units, most of them
inputs of logic cells, with 10 register QN, 10 SI and 6 register CLK pins;
5 pins of repair buffers; 17 inputs of clock-tree buffers up to 229 ps (the
bank feed buffers and leaf buffers).

The project's clock-layer check (``make check-clock-layers``) on run 26's
routed top: 212 shapes of 66 trunk nets outside M6-M7 (run 25: 392; run 24:
173), 82 on M5, 34 on M4, 40 on M3 and 4 on M2 with their vias; the
longest piece is 14.8 um and all pieces together 312 um (run 25: 56 um and
973 um; run 24: 217 um). They lie beside the pins of the leaf-level buffers'
nets of ``clk_core`` (``clknet_4_*``, ``clknet_3_5_0``), of ``clk_fabric``,
``clk_lite`` and one bank buffer. The count is below run 25's and above run
24's; the wiring is shorter than run 25's and longer than run 24's. Its
row stays open.

The project's flat timing (``make check-flat-timing``) passes on run 26 in
all four runs: setup +12.81 ps and hold +25.44 ps at SS (func), hold +9.72
ps at FF (func) and +4.24 ps at FF (shift).

The project's scan shift simulation (``make check-scan-sim``) on run 26's
routed top passes: 32 chains, 39,689 scan flops, 2,347 shift cycles, each
chain shifting 256 bits through with ``scan_en`` through its new tree.

.. image:: img/meerkat_wrf_routed_run26.png

4. Faults on the Way
====================

The first placement stopped in ``scan_en_tree.tcl`` (``no cell
BUFx6f_ASAP7_75t_L``): with two corners loaded ``get_lib_cells`` returns one
cell a corner and the script wanted exactly one. It now wants at least one;
the placement was run again.

5. What Is Open
===============

- Global-route overflow came back: 362 tracks at the global route and 399
  after the repairs, on M6 and M7 (run 25: none). The congestion reports
  list one to three global-routing cells near (255, 108) um; where the
  rest lies was not read. The detailed route ended without a marker and
  the routing check passes.
- Setup after the repairs on the global routes was -38.97 ps (run 25:
  -11.05 ps); the routed database before the ECO read -76.1 ps, and the
  ECO's swaps closed it to +12.8 ps.
- Port skew of ``clk_core``: 46.98 ps at SS, over the 45.45 ps limit, on
  one register (section 3).
- Data slew: the ``pred_*`` ports behind the banks and the pins listed in
  section 3. The routed database still gets no slew repair.
- Clock layers: 212 shapes, the detailed router's pieces beside pins.

6. Excerpts
===========

The top's whole ``signoff run --record`` of run 26 (check lines):

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  design       14 of 14 items passed, 47 s
    PASS  structure    7 of 7 items passed, 63 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  equiv        6 of 6 items passed, 135 s
    PASS  bench        17 of 17 items passed, 197 s
    PASS  crossings    6 of 6 items passed, 211 s
    PASS  macros       11 of 11 items passed, 231 s
    PASS  coverage     3 of 3 items passed, 248 s
    PASS  parasitics   3 of 3 items passed, 384 s
    OPEN  electrical   7 of 13 items passed, 398 s
    PASS  slack        42 of 42 items passed, 403 s
    PASS  corners      11 of 11 items passed, 403 s
    PASS  gatesim      24 of 24 items passed, 409 s
    PASS  power        5 of 5 items passed, 494 s
    PASS  rtl          7 of 7 items passed, 682 s
    PASS  ir           2 of 2 items passed, 694 s
    PASS  routing      6 of 6 items passed, 703 s
    PASS  lvs          7 of 7 items passed, 721 s
    PASS  exceptions   3 of 3 items passed, 1025 s
    FAIL  clocks       21 of 22 items passed, 1026 s
    PASS  constrained  19 of 19 items passed, 1026 s
    PASS  sdc          24 of 24 items passed, 1027 s
    PASS  mutants      2 of 2 items passed, 1193 s
    PASS  drc          3 of 3 items passed, 2010 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The global route's final congestion report after the repairs of run 26
(``5_2_route.log``):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    ---------------------------------------------------------------------------------------
    M1                   0             0            0.00%             0 /  0 /  0
    M2              731105        246158           33.67%             0 /  0 /  0
    M3             1238137        335965           27.13%             0 /  0 /  0
    M4              948739        295199           31.11%             0 /  0 /  0
    M5             1050335        142629           13.58%             0 /  0 /  0
    M6             1007762        253797           25.18%             2 /  1 / 161
    M7             1028546         28184            2.74%             1 /  3 / 238
    ---------------------------------------------------------------------------------------
    Total          6004624       1301932           21.68%             3 /  4 / 399
    SIGNOFF FAIL meerkat_wrf (not signed off): 27 passed; failed: clocks; open: electrical

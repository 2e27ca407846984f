.. ----------------------------------------------------------------------------
.. 20_rotation_and_repairs.rst  Rotation-stage clocking and repairs on routes
.. ----------------------------------------------------------------------------

=================================================================
Run 20: Rotation-Stage Clocking and Repairs on the Global Routes
=================================================================

1. What Ran
===========

Run 20 takes the partition's slew miss and the top's worst setup path at
their causes. The partition was routed again in ``build/flow`` from its
global route with a second slew repair (section 2) and signed off. Top
trials t20a to t20f ran the tree and global-route stages in ``build/exp``
on trial t19h's placement and run 18's partition views, and the top was
then rebuilt from synthesis in ``build/flow`` on the new partition's views
(section 5). Trial t20g repeated the repairs before detailed routing on
that build's global route (section 7). Every run used 4 to 14 threads
beside the others.

2. Partition Slew
=================

Run 19's partition failed sign-off on eight scan-enable pins of the row
buffer's clock gates, up to 92.1 ps against 90 ps. They share one net of
34 loads, driven by a BUFx6f in SLVT, within a box of 6 by 13 um.

The first fix tried was a slew repair with buffers on the routed database,
in the ECO stage (``repair_design`` on the extracted parasitics, then
incremental global and detailed routing). The repair itself took 8
buffers on 13 nets, but the detailed router did not converge. Already in
its first iterations it reported over 1,300 spacing markers on M1 and M2
that the repair had not touched::

    [INFO DRT-0199]   Number of violations = 1419.   (iteration 0)
    Metal Spacing      683    636   (M1, M2)
    [INFO DRT-0199]   Number of violations = 1327.   (iteration 1)

A plain ``detailed_route`` on the unchanged routed database, fillers
removed, gave the same markers (1,318 after its first iteration), so they
come from routing again over the router's own finished wiring in a new
session, not from the repair. The ECO's repair was stopped after two
iterations and left out of the flow.

Correction (run 21): the conclusion that detailed routing over a finished
route does not converge was drawn too early. A first route of the partition
leaves 13,327 markers after its first iteration, and the later iterations
of a first route clear that many; the 1,318 markers above are a tenth of
it, and the run was stopped after two iterations, so they show only that a
route over kept wires starts where a first route is after one iteration,
not that it fails. The sign-off command's closing notes (``signoff help
closing``) report an ECO's detailed route that stopped with DRT-1231 on
untouched nets and routed clean once those nets' wires, or every wire with
the guides kept, were taken off.
The repair stage was taken up again in run 21 (``flow/eco_repair.tcl``).

The cause of the miss lies earlier. The global route's repair meets its
15% margin on placement estimates for the nets that it buffers, and the
incremental route then detours some of them: on run 19's global-route
database 64 pins were over their limit with the global routes' own
parasitics, the row buffer's scan-enable pins at 102.4 ps. The partition's
post-route hook (``flow/wrf_filter/grt_post.tcl``) now runs
``repair_design`` once more on the global routes, before the clock guides
are lifted. On run 20's global route it read::

    grt_post: 70 pins over their slew limit after the stage's repair
    [INFO RSZ-0038] Inserted 7 buffers in 23 nets.
    grt_post: 4 pins over their slew limit after the second repair

3. Top Rotation Stage
=====================

On t19h the worst setup path ran from a bank's output register, clocked
about 190 ps after the register mean, to the rotation stage
(``rrow_data``). The rotation stage's own paths onward, to the repeater
``row_data_n``, had 477 ps of setup slack at the global route, and its bank
output registers had 697 ps on their paths from the banks. The rotation
stage is therefore clocked with the output registers' mean
(``WRF_ROTATION_*`` in the top's configuration, plan section 9.2): each
leaf net that clocks some of its registers drives them through a chain of
BUFx12 of its own at their centroid, set in two passes from the measured
arrivals.

In t20a the stage alone went 20 ps ahead of the output registers' mean
(659 ps, 85 buffers in 27 chains). The hold repair after the tree then met
the header register's one-gate path into the stage (``act_header`` through
one OAI22) with delay cells on 21 of the stage's data pins, where the
output registers' paths pass too: the worst path carried a 115 ps HB4xp67
at ``rrow_data[43]/D``. ``act_header`` feeds nothing else, so t20b clocks it
with the stage. The table gives the figures at the global route.

===== ================================ ========== ========== ======== =========
Trial Change                           Setup (ps) Hold (ps)  TNS (ns) Overflow
===== ================================ ========== ========== ======== =========
t19h  run 19's tree (reference)        -118.8     -12.7      -9.2     200
t20a  rotation stage, 20 ps ahead      -84.0      -29.1      -5.7     269
t20b  rotation stage and act_header    -68.5      -27.6      -3.5     258
t20c  t20b, gates on their own buffer  -119.1     -78.7      -5.9     190
===== ================================ ========== ========== ======== =========

On t20b the rotation stage still leads the failing groups (19 endpoints),
ahead of ``u_footprint/mat4`` (-63.8 ps), ``u_merge/pred_data_n`` (-43.5
ps, 104 endpoints) and the partitions' scan inputs. Its worst path runs
from bank 7's output register at 747.7 ps, through a chain of eight BUFx2
wire repeaters (190 ps), to a rotation register whose early clock is 604.8
ps.

The gates' net from the bank's buffer, which runs from the bank's clock pin
to the gates by the gather, read 250 to 370 ps of slew at the global route.
Trial t20c gave the gates a buffer of their own beside the bank's, on the
same net, at the gates' centroid. The tree stage placed the output
registers 58 ps earlier (621.6 ps against 679.0), but the global route
clocked bank 7's at 778 ps, later than before, and setup and hold fell to
-119.1 and -78.7 ps. It was taken out.

4. Top Repairs on the Global Routes
===================================

The top has had no repair after global routing since run 16, when the
stage's own repair took over an hour. On t20b's global route 1,803 pins
were over their slew limit: the gates' nets above, output ports such as
``pred_data[47]`` (431.5 ps), and nets of the register file and the gather.

A ``repair_design`` inside the global-route stage's hook had not finished
its first pass after 10 minutes (t20c), since each buffered net was routed
again at once. In a session of its own on the global route's database it
took 97 s (1,443 buffers). Trial t20d repaired slew alone and routed
globally again: 531 pins stayed over, but setup fell to -122.1 ps, the new
buffers lengthening the prediction port's input path (``pred_ready`` to
``pred_data_n``, -108.1 ps) and the fill unit's. Trial t20e added a setup
repair with the tree stage's limits (10% of the failing endpoints, 200
passes):

===== ========================== ========== ========== ========= ============
Trial Repair                     Setup (ps) Hold (ps)  TNS (ns)  Slew misses
===== ========================== ========== ========== ========= ============
t20b  none                       -68.5      -27.6      -3.5      1,803
t20d  slew                       -122.1     -22.7      -12.6     531
t20e  slew and setup             -28.6      -36.4      -0.07     513
===== ========================== ========== ========== ========= ============

The repair (``flow/meerkat_wrf/grt_repair.tcl``) now opens the top's
detailed-route stage, which loads the global route's database in a session
of its own, with a hold repair that uses the kit's delay cells after the
setup repair, and then routes globally again before the detailed router
starts.

5. Full Build
=============

The top was built from synthesis in ``build/flow`` on the signed-off
partition's views, with every change above: 25 minutes to the global
route on 8 threads, and the detailed-route stage on 14. The table gives its
figures by stage, with the stage's own parasitics.

================================= ========== ========= ========= ======== ==========
Stage                             Setup (ps) TNS (ps)  Hold (ps) Overflow Slew misses
================================= ========== ========= ========= ======== ==========
Tree (placement estimate)         -16.4      -23       +14.4     n/a      n/a
Global route                      -103.0     -5,891    -49.8     302      1,853
After the repairs on the routes   -75.9      -591      +2.5      281      587
================================= ========== ========= ========= ======== ==========

The tree stage clocked the rotation stage at 663.4 ps, with the output
registers' mean at 659.3 ps (193 buffers in 38 chains), and its hold
repair added 3,755 cells (t20b: 778). The repairs on the global routes took
30.6 minutes, most of it in the hold repair (674 endpoints, 449 cells), and
setup repair ended at -75.9 ps.

At the global route the failing groups were the rotation stage (23
endpoints, -102.9 ps), ``scan_out`` (-83.0 ps), the prediction port's
registers ``u_merge/pred_data_n`` (115 endpoints, -74.8 ps), the fill
unit's ring and FIFO read side (-63.2 ps) and the partitions' scan inputs
(-50.2 ps). The rotation stage's worst path is no longer a matter of its
clock alone. From bank 7's output register, clocked at 719.7 ps, a BUFx3
drives 37.5 fF at a 170 ps slew, and the path ends in seven BUFx2 wire
repeaters (185 ps) before ``rrow_data[102]``, whose early clock is 581.1
ps: about 400 ps of the path's 886 ps is wire.

The detailed router took 29 minutes on 14 threads and ended with no
violations (31,044 after its first iteration, 6,609 after its second, at a
peak of 31 GB). The ECO's swaps took the flow's worst setup slack from
-62.9 ps to +3.0 ps with 665 swaps, and its hold check found 13 endpoints
below 5 ps that the swaps had not lowered, the worst -17.3 ps at FF.

6. Top Sign-off
===============

The top's whole ``signoff run`` on the ECO's database ended in SIGNOFF
FAIL: 23 checks passed, and three failed only because their pending rows
had nothing left to hold (routing, IR drop and LVS, which now pass). The
rows were taken out and the run repeated (section 7). The table sets the
figures against run 17's.

============================= ==================== ====================
Figure                        Run 17               Run 20
============================= ==================== ====================
Setup at SS                   -346.5 ps            +4.1 ps
Setup at TT / FF              -75.0 ps / n/a       +156.0 / +211.9 ps
Hold at SS                    -256.7 ps            +9.9 ps
Hold at TT / FF               -171.9 / -163.0 ps   -3.9 / -17.3 ps
Clock slew at TT              202.4 ps, 8 pins     65.6 ps, 5 pins
Data slew at SS               3,704 pins over      563 pins over
Static IR drop                3.17% (VDD)          1.71%
Routing and LVS               one short on M6      clean
DRC (241 sampled windows)     passes               passes
Power, workload at TT         225.8 mW             220.3 mW
Port skew of clk_core         44.6 ps              58.6 ps
Clock-layer check (project)   9,864 shapes         152 shapes
============================= ==================== ====================

Setup is met at every corner. Hold misses on 7 endpoints at FF and 2 at
TT, all scan hops such as ``u_gather/row_data_n[125]`` to
``u_fill/fw_data[14]/SI``; the repair on the global routes had held them to
15 ps by the global route's parasitics. The slew misses are led by the
partitions' scan inputs (``u_filter3/scan_in[0]``, 372.8 ps) and the
prediction port's outputs (``pred_data[69]``, 328.2 ps). The clock-slew
misses sit on the bank write-data registers (``u_gather/bank_wdata[36]``,
65.6 ps at TT).

The floorplan check's ``pin_access`` item fails on the routed top: 42 pins
of the east edge, ``pred_data`` among them, run on M4 over bank
``u_bank7``, which stands at the band's east end since run 19's bank
arrangement. The clock-layer check finds 152 shapes of 80 trunk nets
outside M6-M7, the clock ports' own pins on M4 and pin-access stacks of the
trunk buffers on M3 to M5.

.. image:: img/meerkat_wrf_routed_run20.png

.. image:: img/meerkat_wrf_congestion_run20.png

7. Repeated Sign-off and Project Checks
=======================================

With the three cleared rows taken out of ``signoff/pending``, the top's
whole ``signoff run`` ended in **SIGNOFF OPEN meerkat_wrf** (26 passed;
open: slack, clocks, electrical), with the figures of section 6. The
project's checks on the routed levels gave the following.

============================ ============================= ==============================
Check                        wrf_filter                    meerkat_wrf
============================ ============================= ==============================
Floorplan (``6_final.odb``)  passes, 52.9%                 fails ``pin_access`` (42 pins)
Clock layers                 85 shapes of 54 nets          152 shapes of 80 nets
SLVT share                   20.8%                         10.5%
Flat timing, SS func         n/a                           setup -114.22 ps
Flat timing, FF func, shift  n/a                           hold -17.26 ps
Flat timing, SS shift        n/a                           passes
============================ ============================= ==============================

Flat timing disagrees with the sign-off's setup at SS. Its worst path runs
from the port ``scan_in[18]`` over a 45 fF wire to ``u_filter3``'s scan
input, whose slew of about 373 ps (the electrical miss) gives the
partition's first cell, an HB4xp67 hold cell, 350.7 ps; the sign-off times
the partition by its view, whose arc does not carry that input slew. The
slew miss is therefore the first to close. The repairs before detailed
routing end with setup and hold repairs whose moves may take slew buffers
out again. Trial t20g ran them on the full top's global route with a second
slew repair after the hold repair: it found 170 nets over again and left
491 pins over (against 587), but setup fell to -89.6 ps and TNS to -3.8 ns
(against -75.9 ps and -0.59 ns) and hold to -5.2 ps, so it was not taken.
The scan inputs' long wires need buffering that the setup repair keeps,
or pins and placement that shorten them.

The bank-to-window latency check passed (5 cycles, limit 6). The closure
record of this run (``doc/closure.rst``) was generated by
``scripts/closure_record.py`` from both levels' sign-off reports and these
checks' outputs.


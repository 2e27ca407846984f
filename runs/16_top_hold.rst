.. ----------------------------------------------------------------------------
.. 16_top_hold.rst  The top's tree with its hold repaired, routed and signed off
.. ----------------------------------------------------------------------------

=====================================================================
Run 16: The Top's Tree With Hold Repaired, Routed to a Sign-off Run
=====================================================================

1. What Ran
===========

The top was rebuilt from its placed database of run 15 (same scripts up to
placement) with the bank buffers of ``WRF_CTS_BANK_BUFFER`` and the changes
below, through its tree on 10 threads, global routing on 12, detailed
routing on 14, the ECO and the final stage; the partition is run 15's,
signed off. Then the top's views and its sign-off groups::

    make -f flow/flow.mk meerkat_wrf-cts FLOW_CORES=10
    make -f flow/flow.mk meerkat_wrf-grt FLOW_CORES=10 SKIP_INCREMENTAL_REPAIR=0   # stopped
    make -f flow/flow.mk meerkat_wrf-grt FLOW_CORES=12
    make -f flow/flow.mk meerkat_wrf-route FLOW_CORES=14     # ECO stage included
    make -f flow/flow.mk meerkat_wrf-final FLOW_CORES=14
    make -f flow/flow.mk meerkat_wrf-handoff FLOW_CORES=2
    signoff run signoff/meerkat_wrf.toml --only lock,design,bench,mutants,coverage -j 3 \
        --out build/signoff/meerkat_wrf.function
    signoff run signoff/meerkat_wrf.toml -j 12 --record --out build/signoff/meerkat_wrf   # twice
    make checks                                    # stopped at the first flat timing miss
    make -k check-flat-timing check-targets check-clock-layers

The functional groups' run passed its five checks (lock, design, bench 17
of 17, coverage, mutants) before the top was routed.

2. Changes Before the Run
=========================

Each change comes from a log of run 15 or of this run:

- **Hold repair after the tree.** ``repair_timing`` counts its
  ``-max_passes`` per endpoint in its hold loop (OpenROAD's ``RepairHold``:
  the pass counter rises once for each endpoint that a sweep visits), so the
  limit of 200 passes meant for setup (``WRF_REPAIR_MAX_PASSES``) ended run
  15's hold repair after its first sweep: one buffer at most on each of
  5,060 endpoints, and -151.3 ps left. ``flow/cts_repair.tcl`` now repairs
  setup with the limit and hold after it in calls of its own, repeated
  while they add cells, with the kit's delay cells (``HB*xp67``, which the
  platform keeps from use) free for those calls alone (``WRF_HOLD_CELLS``).
  The partition sets no pass limit and repairs as before.
- **SPEF names.** The partition feed and ``clk_lite`` delay nets that
  ``flow/meerkat_wrf/cts_balance.tcl`` creates had their instances' names,
  so the extracted SPEF's internal nodes of those nets (``clk_lite_delay_8:12``)
  read as pins of the instances (STA-1652, 833 lines in run 15). The nets
  now end in ``_net``.
- **Partition views by corner.** The platform adds ``ADDITIONAL_LIBS`` to the
  libraries of the session's corner, and the top named the partition's slow
  view there, so every single-corner session at FF (the ECO's hold check and
  the hold probes of run 15) read the partition's slow timing, and the
  top's fast view would have too. The top's configuration now names the view of ``CORNER``.
- **ECO hold check.** ``flow/eco_hold.tcl`` finds every endpoint below its
  target with the swaps, undoes the swaps in its session (the twins share
  their outline and pins) and times those endpoints again; a miss is an
  endpoint that the swaps lowered below the target. The routed database's
  own misses are counted apart. ``make -f flow/flow.mk eco-hold-bad`` runs
  it on a copy of the routed partition whose cells on the 20 worst hold
  paths took their faster twins (``scripts/eco_hold_bad.tcl``, 86 swaps):
  it fails with 20 endpoints lowered below 5 ps (``word_data[210]``: +1.7
  ps before, -7.1 ps after). On the partition's own ECO of run 15 (41
  swaps) it passes, with 30 endpoints of the routed database's own below 5
  ps (worst -3.9 ps, at a scan input, in the flow's merged constraints).
- **Optional ECO repair.** ``flow/eco_repair.tcl`` can repair hold and setup
  on the routed database with its extraction at both corners, take the
  wires off every net that touches a new, moved or resized cell and route
  them again (``WRF_ECO_REPAIR``). It is written but was not used in this
  run (empty at both levels), so it has not run yet.
- ``-allow_congestion`` also goes on the global router's call that starts
  an incremental pair (``flow/route.tcl``).

3. Top Clock Tree
=================

The tree stage took 30.5 minutes. It fed the four partitions at -4, +9, -7
and +24 ps from the top's free registers' mean (as in run 15), put
``clk_lite``'s registers level with ``clk_core``'s mean with 26 delay
buffers (25, then one more where the second round found them 17 ps early), and
gave each of the eight banks a ``BUFx12`` of its own. The setup repair
(200 passes) left -52.2 ps. The hold repair then found 5,060 endpoints,
worst -199.3 ps and TNS -90.1 ns, all with both corners loaded and the SS
derates. Its first call took 472 s and added 5,845 cells, the second 103 s
and 264 cells, the third none. By master the stage added 5,526
``HB4xp67_ASAP7_75t_R`` and 583 ``BUFx2_ASAP7_75t_R``. The stage ended with
these figures::

    tns max -2344.13
    wns max -60.81
    worst slack max -60.81
    worst slack min 13.51

Hold met the repair's 15 ps margin to within 1.5 ps. The hold buffers cost
setup on some paths: in the scratch copy of run 15's bank-buffer tree
(section 4 of run 15) the tag unit's path to ``x_end[17]`` carried 13 hold
buffers, 449 ps at SS. The setup repair ended on the tag unit's clock gate
enable (``u_tags/u_commit_gate/u_icg_clone1/ENA``).

.. image:: img/meerkat_wrf_cts_run16.png

4. Top Global Routing
=====================

With the stage's repairs on (``SKIP_INCREMENTAL_REPAIR`` = 0), pin access
took 312 s and global routing 372 s on 10 threads (1,033 tracks of
overflow). ``repair_design`` then took 62 minutes (1,719 slew violations,
3,302 buffers in 1,717 nets), the incremental pair after it 203 s, and
``repair_timing``, which the stock stage calls with no pass limit, started
from -522.2 ps (630 endpoints, the gather's row capture
``u_gather/rrow_data`` first) and had reached -167.7 ps after 1,560 passes
in 26 minutes when it was stopped, before the stage wrote a database. A
copy of run 15's bank-buffer tree showed the same: ``repair_design`` 57
minutes, then 506 setup endpoints. The incremental pair with
``-allow_congestion`` on both calls ran through there without EST-0005.

The stage therefore ran again without its repairs, as in run 15, in 11
minutes on 12 threads::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              939344        329839           35.11%             3 /  0 / 140
    M3             1245675        397551           31.91%             1 /  3 / 15
    M4              950341        313686           33.01%             4 /  0 / 329
    M5             1042830        219065           21.01%             1 /  3 / 14
    M6              778686        254316           32.66%             3 /  0 / 534
    M7              794110         45734            5.76%             0 /  1 /  1
    Total          5750986       1560191           27.13%            12 /  7 / 1033

1,006 of the 1,033 tracks are horizontal, on 892 edges, peak 35 in one 2 um
bin (``scripts/congestion_map.py``), in the same region as run 15's.

.. image:: img/meerkat_wrf_congestion_run16.png

5. Top Detailed Routing and ECO
===============================

The detailed router converged in 19 iterations (34,989, 8,433, 7,116, 663,
179, 57, 20, 17, 17, 1, 1, 1, 1, 1, 5, 1, 1, 1 and 0 violations) in 62
minutes on 14 threads, at a peak of 28.8 GB. The flow reports a design area
of 90,348 um2 at 80% utilization of the top's rows.

The ECO stage's extraction found no STA-1652 line this time. At SS the
swaps found 545 endpoints below their 10 ps target, worst -363.0 ps, and
7,629 driver pins over the 82.8 ps slew target; 4,962 swaps on 4,445 cells
took the worst setup slack to -168.7 ps. The hold check at FF then found
327 endpoints below 5 ps. 297 of them were as low before the swaps (the
routed database's own, worst -90.6 ps at ``u_gather/bank_hot[7]``), and 30
were lowered by the swaps, by 0.3 to 17.9 ps. The stage therefore failed,
and the final stage ran on the routed database before the swaps, as the
flow intends.

A probe of that database with the ECO's extraction (single corner,
functional mode) gives the cause of the worst paths at both ends. The clock
gate clone ``u_gather/u_sel_gate/u_icg_clone2`` feeds 13 registers through
one leaf buffer (51 fF), and the leaf wire reaches ``bank_hot[6]`` and
``bank_hot[7]`` with 138 ps of delay and a 414 ps slew at SS. Those
registers are one per bank, spread along the bank row, so they clock late:
as launch points they cost the row capture ``u_gather/rrow_data`` its
setup (-363.0 ps, 240 of the 464 setup endpoints below zero), and as
capture points they miss hold (-90.6 ps from ``act_shift_bank[2]``). The
leaf wire was estimated at the tree stage, where that path was not among
the worst. The same kind of leaf, in the gather's edge registers, breaks
the clock slew limit (419.8 ps at ``u_gather/edge_hot[10]``).

6. Final Stage and Views
========================

The final stage wrote the top's GDS with the partition's layout merged in,
and ``make -f flow/flow.mk meerkat_wrf-handoff`` wrote the top's hand-off set
(``build/flow/meerkat_wrf/handoff``): GDS, LEF, netlist, SDC with the derate
script, and Liberty and SPEF for each corner, each corner from an
extraction of its own. The views give the top's clock insertion::

    6_final slow clk_core clock tree path 575.7 to 877.1 ps, mean register arrival 701.6 ps
    6_final fast clk_core clock tree path 348.2 to 563.5 ps, mean register arrival 420.6 ps
    6_final typical clk_core clock tree path 430.8 to 670.2 ps, mean register arrival 514.4 ps

The routed top is shown below (LVT blue, RVT green, SLVT orange; the
rows' fill cells are drawn in their implant's color).

.. image:: img/meerkat_wrf_routed_run16.png

7. Top Sign-off Run
===================

The first whole ``signoff run`` of the top took 38 minutes on 12 jobs and
ended in SIGNOFF FAIL. Thirteen checks failed only because their pending
rows (written for run 15, before the top was routed) had nothing left to
cover: gatesim, equiv, rtl, crossings, placement, grid, antenna, power,
lvs, corners, parasitics, levels and record. They passed every other item.
The structure check found 21 constant outputs and 31 unread inputs that
the configuration did not list; each follows from the interface
specification and is now listed under ``[[allow]]`` with its reason. The
other misses:

=================================== =====================================
Figure                              Run 16, whole sign-off run
=================================== =====================================
Setup, SS / TT                      -363.0 ps (467 endpoints, TNS -54.1 ns) / -21.5 ps
Hold, FF / SS / TT                  -90.6 ps (274 endpoints) / -51.9 ps / -53.8 ps
Output setup, pulse width           -73.2 ps (``scan_out``), -23.6 ps
Clock port skew, clk_core           89.9 ps at SS (limit 45.5), 325 of 400 port registers over
Clock slew                          419.8 ps at TT (limit 60), 93 pins
Slew, electrical                    5,803 pins over 90 ps at SS; worst the partitions' ``test_mode``, 1.228 ns
Static drop, VDD / VSS              3.50% / 3.78% (limit 2%), in the bottom partitions
Routing, DRC                        one M4 spacing to VDD at (39.32, 133.67) um; two M4.S.1 markers there
Macros                              the partition's LEF in the top differs in 12 items from the routed one
Power, workload at TT               223.64 mW (each partition at its own run's 28.36 mW)
LVS, equivalence, RTL, gate sim     pass
=================================== =====================================

The top's database was floorplanned on the abstract of the placed
partition (run 15), and the ``macros`` check compares it with the routed
partition's LEF: their obstructions on the implant layers and other items
differ. The top must be floorplanned again on the routed views.

With the ``[[allow]]`` entries and the pending rows rewritten for run 16's
figures, the same database had a second whole run (43 minutes on 12 jobs;
it wrote the top's rows of ``runs/signoff.csv``)::

    SIGNOFF OPEN meerkat_wrf (not signed off): 22 passed; open: macros, routing, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every check that fails is on the pending list with run 16's figure, and
the run's figures line is the same as the first run's.

8. Project Checks
=================

``make checks`` stopped at its first flat timing miss; the remaining
checks then ran with ``make -k`` (the flat timing again once the second
sign-off run had extracted its parasitics, since a run empties its folder
first)::

    PASS  reset_sim  no X or Z on 21 outputs in 1012 samples, ID read and 8 error rows seen
    PASS  scan_sim  32 chains, 39688 scan flops, 2346 shift cycles            (top, with the partitions)
    PASS  scan_sim  6 chains, 6456 scan flops, 1331 shift cycles              (partition)
          flat_timing  SS func   setup WNS  -363.02 ps  TNS  -55067.68 ps   hold WNS   -51.91 ps  TNS    -556.82 ps
          flat_timing  SS shift  setup WNS  2692.92 ps  TNS       0.00 ps   hold WNS   -51.91 ps  TNS    -556.82 ps
          flat_timing  FF func   setup WNS   131.40 ps  TNS       0.00 ps   hold WNS   -90.61 ps  TNS   -6454.60 ps
          flat_timing  FF shift  setup WNS  2956.25 ps  TNS       0.00 ps   hold WNS   -90.61 ps  TNS   -6454.56 ps
    FAIL  flat_timing  (each run)  3788 drivers without parasitics, at most 16
    PASS  slvt    meerkat_wrf: 10.0% SLVT (6876 SLVT, 33542 LVT, 28181 RVT of 68599 cells, ...), limit 32%
    PASS  derates  (both levels, SS and FF, both modes)  12 factors as graded
    PASS  latency  bank read to window write 5 to 5 cycles over 30 rows (16 bursts, then all hits), limit 6
    FAIL  clock_layers           8682 shapes of 1076 trunk nets outside M6-M7  (top)
    FAIL  clock_layers           131 shapes of 71 trunk nets outside M5-M6     (partition, run 15's database)
    FAIL  utilization            53.5% over the 53.0% target                   (partition, run 15's database)

Flat timing agrees with sign-off to the picosecond at SS and FF (setup
-363.02 ps, hold -90.61 ps). It counts 3,788 drivers without parasitics in
every run, against the 16 it allows; the listing starts with the top's
unread inputs, and the cause of the rest is not yet known.

9. Open
=======

- The gather's gated clock leaves: bank-spread registers behind one gate
  clone and one leaf buffer (``u_sel_gate``, ``edge_hot``) clock up to 140
  ps late with 414 ps slews. They set the top's worst setup and hold paths
  and its clock slew miss. The gate clones need to follow the banks
  (``flow/meerkat_wrf/cts_gates.tcl``), or those leaves need buffers of
  their own, before the next routing.
- Repair after global routing at the top: the stock stage took 62 minutes
  for ``repair_design`` and had not finished ``repair_timing`` after 26
  more. A pass limit for that call (as the tree stage has) or the ECO
  repair stage (``flow/eco_repair.tcl``, written, not yet run) is next.
- The ECO's swaps lower some hold endpoints; the swaps need a hold guard
  of their own, or the hold repair of ``flow/eco_repair.tcl`` after them.
- The partitions' ``test_mode`` inputs (1.2 ns slews): in the final
  netlist the ``test_mode`` port drives the four partitions and one gate
  with no buffer, since the flow's port buffering leaves out inputs under
  case analysis; it needs a buffer tree of its own (``insert_buffer``).
  5,803 pins are over the slew limit at SS in all.
- Static drop at the top (3.5% and 3.8% against 2%): the bump feed and the
  grid over the bottom partitions.
- The top's floorplan on the routed partition's LEF (``macros``).
- Flat timing reads 3,788 drivers without parasitics against its limit of
  16 (``check-flat-timing``); the cause is not yet known.
- Clock-layer rule at both levels, partition utilization 53.5%.
- ``make signoff`` has not run end to end in one command; its stages ran
  one by one (run 15 for the partition, this run for the top).

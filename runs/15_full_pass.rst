.. ----------------------------------------------------------------------------
.. 15_full_pass.rst  Both levels rebuilt from synthesis; the partition signed off
.. ----------------------------------------------------------------------------

=====================================================================
Run 15: Both Levels From Synthesis, the Partition Signed Off
=====================================================================

1. What Ran
===========

Both levels were built from a clean build folder with the committed
scripts: the partition from synthesis to its hand-off views on 8 threads,
then its whole sign-off run on 4; the top from synthesis to placement on 6
threads, reading the abstract of the placed partition, and from its clock
tree on 10, reading the routed partition's views. The top's band is 103.68
um from this run (design plan, section 11.2)::

    make -f flow/flow.mk wrf_filter-handoff FLOW_CORES=8
    make -f flow/flow.mk wrf_filter-abstract
    make -f flow/flow.mk meerkat_wrf-synth meerkat_wrf-floorplan FLOW_CORES=6
    make power-sources
    make -f flow/flow.mk meerkat_wrf-place FLOW_CORES=6
    signoff run signoff/wrf_filter.toml -j 4 --record --out build/signoff/wrf_filter
    make -f flow/flow.mk meerkat_wrf-cts meerkat_wrf-grt FLOW_CORES=10

A trial copy of the placed top went through its tree and global routing
in a scratch folder beside the partition's detailed routing, with the views
of the placed partition, only to see the taller band's congestion early;
its timing is not used.

2. Partition
============

The partition's global routing had no overflow, and its detailed routing
converged in seven iterations (14,337, 1,996, 1,519, 45, 15, 15 and 0
violations) in 1 hour 16 minutes. The ECO stage found 7 endpoints below its
15 ps target (worst -0.5 ps) and 40 driver pins within the slew margin, and
its 41 swaps took the flow's worst setup slack to +15.8 ps; the hold check
through the swapped cells passed with 15.5 ps at ``word_data[206]``. The
views give these clock insertions on ``clk_core``::

    6_final slow clk_core clock tree path 221.1 to 326.9 ps, mean register arrival 290.8 ps
    6_final fast clk_core clock tree path 134.4 to 196.1 ps, mean register arrival 174.2 ps
    6_final typical clk_core clock tree path 166.0 to 242.0 ps, mean register arrival 212.9 ps

The whole sign-off run passed::

    SIGNOFF PASS wrf_filter: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=================================== =====================================
Figure                              Run 15, from the sign-off run
=================================== =====================================
Setup, SS                           +4.6 ps, ``row_data[227]`` to ``word_data[227]``
Hold, FF                            +6.0 ps
Worst slew, SS                      80.6 ps (limit 90)
Clock latency, skew, port skew      300 ps, 74 ps, 35.8 ps (limit 45.5)
Worst drop, VDD and VSS             0.88%, 0.91% (limit 1%)
Power, workload at TT               28.36 mW
DRC, LVS                            pass, pass
=================================== =====================================

The project's checks on the routed database (``check-floorplan``,
``check-clock-layers`` and ``scripts/check_vt.tcl``)::

    FAIL  utilization            53.5% over the 53.0% target
    FAIL  clock_layers           131 shapes of 71 trunk nets outside M5-M6
    PASS  slvt    wrf_filter: 20.7% SLVT (7678 SLVT, 15035 LVT, 14372 RVT of 37085 cells, ...), limit 32%

Every other floorplan item passed. The routed partition is shown below
(LVT blue, RVT green, SLVT orange).

.. image:: img/wrf_filter_routed_run15.png

3. Top Placement
================

With the banks at the band's east end and 9.8 um of rows above and below
them, the placed top met setup by 32.6 ps and hold by 8.8 ps at SS with
ideal clocks (``3_place_timing_ss.rpt``).

.. image:: img/meerkat_wrf_placed_run15.png

4. Top Clock Tree
=================

The tree stage cloned 144 clock gates and moved and sized all 526. It fed
the four partitions at -4, +9, -7 and +24 ps from the top's free registers'
mean, and put ``clk_lite``'s registers 8 ps from ``clk_core``'s mean with
26 delay buffers. It advanced 46 leaf nets that clock input registers, and
the scan reorder cut the links across leaf nets (chain 29: 1,595 to 293).
After the repair, with placement parasitics at SS and both corners loaded,
the worst setup slack was -54.5 ps (TNS -366 ps) and the worst hold slack
-151.3 ps; the repair found 5,557 hold endpoints and inserted 2,548 hold
buffers. The worst setup paths end on clock gate enables in the tag unit
(``u_tags/u_commit_gate``).

A probe of the tree stage's database at FF alone, functional mode, with the
FF derates, found 1,446 hold endpoints below zero, 257 of them scan inputs,
and the worst at the address and enable pins of bank ``u_gather/u_bank7``
(-133.7 ps): that bank's clock comes late against its interface registers.
The probe read the partition's slow view, so its partition pins are off.

The four banks of the east group (``u_bank4`` to ``u_bank7``) had joined
one leaf net, and the last bank's clock came 175.9 ps after the leaf
buffer's output. ``flow/meerkat_wrf/cts.tcl`` can now give each bank a
``BUFx12`` of its own at its clock pin, driven from the net above its leaf
net (``WRF_CTS_BANK_BUFFER``). The tree stage ran again with it, on 4
threads, on a copy of the placed top in a scratch folder: setup after the
repair stayed at -54.5 ps, the repair inserted 2,761 hold buffers (against
2,548), and the same probe at FF found 1,457 hold endpoints below zero with
the worst at -76.1 ps, on scan inputs in the tag unit (``u_tags/line_live``),
and none of the banks among the five worst. The routed top of this run
keeps the tree without it; the configuration turns it on from run 16.
Global routing of that copy with the stage as committed left 1,097 tracks
of overflow on 946 edges.

.. image:: img/meerkat_wrf_cts_run15.png

5. Top Global Routing
=====================

The upper clock nets were routed on M2 to M7 (``WRF_CLOCK_ROUTE_LAYERS``),
which misses the top's clock-layer rule (M6 and M7); held to M6 and M7 they
overflowed by over 420,000 tracks in run 14. The trial copy showed the
taller band's effect first: 8,130 tracks of overflow after five extra
iterations (18,471 at the 95.04 um band in run 14), 3,001 after 10, 2,089
after 15, 2,214 after 20 and 1,713 after 25, at about two minutes an
iteration.

The stage then needed four changes before it wrote a database, each found
in its log:

- With overflow left after its 15 iterations, the router took the tree's
  non-default rule off one clock net (GRT-0273) and ran its 15 iterations
  again, three times in 40 minutes; the run was stopped. The rules are now
  taken off all 1,118 clock nets before the stage (``WRF_CLOCK_NDR`` = 0 in
  ``flow/route.tcl``), and the stage stops after 10 iterations.
- The stage's arguments reach only its first ``global_route`` call, and
  its last incremental call stopped with GRT-0116 on the overflow.
  ``flow/route.tcl`` now adds ``-allow_congestion`` to every call
  (``WRF_GRT_ALLOW_CONGESTION``) and skips the incremental pair, which
  changes nothing without repair or power recovery.
- Antenna repair, which has nothing to do on ASAP7 (no antenna rules, no
  diode cell), dropped the global routes, and the stage's last parasitics
  estimate stopped with EST-0005. The top now sets ``SKIP_ANTENNA_REPAIR``.

With the rules off, global routing took 8 minutes and left 1,208 tracks of
overflow on 1,016 edges::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              939344        331531           35.29%             3 /  0 / 166
    M3             1245675        396542           31.83%             0 /  3 / 17
    M4              950341        316475           33.30%             4 /  0 / 345
    M5             1042830        222930           21.38%             0 /  3 /  9
    M6              778686        251580           32.31%             3 /  0 / 670
    M7              794110         42847            5.40%             0 /  1 /  1
    Total          5750986       1561905           27.16%            10 /  7 / 1208

The overflow (``scripts/congestion_map.py`` on the stage's final report,
below, 2 um bins, darker is more) lies below and beside the west bank group
(x 226 to 310 um) and in the gather's gap, mostly on M6, the only layer
that runs east to west over a bank, and on M4 beside the banks. The nets
are the gather's, between its logic west of the banks, the gap and the
banks' pin channels.

.. image:: img/meerkat_wrf_congestion_run15.png

6. Top Detailed Routing
=======================

The detailed router ran on 14 threads from that global routing and
converged in 14 iterations (34,918, 8,026, 6,823, 504, 110, 45, 33, 33, 11,
11, 11, 6, 6 and 0 violations) in 1 hour 14 minutes, at a peak of 28 GB.
The flow reports a design area of 90,328 um2 at 80% utilization of the
top's rows.

The ECO stage then extracted the routed top in a session of its own and
swapped threshold voltages at SS. It found 424 endpoints below its 10 ps
target (worst -169.6 ps) and 7,367 driver pins over its 82.8 ps slew
target, and its 3,606 swaps took the worst setup slack to -64.6 ps, on the
gather's row capture (``u_gather/rrow_data``) and the tag unit's clock gate
enables. Its hold check at FF then found 76 paths through swapped cells
below 5 ps, 65 of them below zero and the worst at -76.1 ps; many of them
had missed before the swaps, since the top's tree stage left 1,446 hold
endpoints below zero. The check was stopped after those 76 (it had not
ended in 12 minutes), so the stage wrote no database, and the top's final
stage was started from the routed database before the ECO
(``5_3_route_pre_eco.odb``, the same file as ``5_route.odb``). Reading
the ECO's SPEF, OpenSTA could not find 833 pins on the nets of the
``clk_lite`` delay chain and the partitions' clock feeds (STA-1652), so
those clock nets had no parasitics in the ECO's sessions; that is not yet
understood.

A second copy of the bank-buffer tree (scratch) was globally routed with
the repairs of the global routing stage turned on
(``SKIP_INCREMENTAL_REPAIR`` = 0), to see whether they close hold before
detailed routing; pin access alone took 28 minutes on 2 threads, and the
run was stopped in its ``repair_design``, before it wrote a database.

The final stage needed two more settings at the top, each from its log:
the final report's power grid analysis stopped on M8 and M9, which the
platform gives no resistance (PSM-0021), so ``flow/meerkat_wrf/final_report.tcl``
sets them from the extraction rules; and the GDS merge found no layout for
the ``wrf_filter`` cell, so the top's configuration now names the
partition's GDS (``ADDITIONAL_GDS``). The final database's SPEF lacked the
same ``clk_lite`` delay chain pins (STA-1652).

The final stage then wrote the top's GDS with the partition's layout in
it. The project's clock-layer check on the final database::

    FAIL  clock_layers           8902 shapes of 1079 trunk nets outside M6-M7

The routed top is shown below (LVT blue, RVT green, SLVT orange; the rows'
fill cells are drawn in their implant's color).

.. image:: img/meerkat_wrf_routed_run15.png

7. Open
=======

- The top's hold: the tree stage's repair leaves 1,446 endpoints below
  zero at FF with placement parasitics, and nothing repairs hold after it.
  The bank buffers of run 16 remove the worst group; a hold repair at
  global routing or a hold ECO with incremental routing is next.
- The top's setup: -169.6 ps routed before the ECO, on the gather's row
  capture and the tag unit's clock gate enables.
- The STA-1652 warnings on the ``clk_lite`` delay chain and the partition
  feeds in the SPEF written by OpenRCX.
- The ECO's hold check at the top judges paths that missed before the
  swaps as its own and takes over 12 minutes; it needs the slack before the
  swaps as its reference.
- The top's hand-off views and its ``signoff run``, the flat timing and the
  project's checks on the routed top have not run.
- Clock-layer rule: missed at both levels (partition 131 pieces on M4, top
  routed on M2 to M7); partition utilization 53.5%.
